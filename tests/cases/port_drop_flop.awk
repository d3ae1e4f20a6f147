/^ *sky130_fd_sc_hd__dfrtp_[0-9]+ / && !dropped { skipping = 1 }
skipping { if ($0 ~ /\);/) { skipping = 0; dropped = 1 } next }
{ print }
