# The workload's activity is read over the idle run's, so idle power is taken at full load.
read_vcd -scope $scope $power_dir/workload.vcd
