/* Two driver cells for the view bounds test, with made-up limits in the form of a cell library. */
library (view_bounds_case_cells) {
  capacitive_load_unit (1,pF);
  cell ("sg13g2_buf_1") {
    pin ("A") {
      direction : input;
      capacitance : 0.002;
    }
    pin ("X") {
      direction : output;
      max_capacitance : 0.3000;
      function : "A";
    }
  }
  cell ("sg13g2_and2_1") {
    pin ("X") {
      direction : output;
      max_capacitance : 0.2500;
      function : "(A&B)";
    }
  }
}
