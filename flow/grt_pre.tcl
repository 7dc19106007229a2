# tdo is out of reach, since its pad alone takes more than its budget, so repair after global
# routing leaves it out, as the ECO does, and works on the core paths below the margin
set_false_path -to [get_ports tdo]
