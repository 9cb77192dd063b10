# cuc clock tree settings, for the clock tree stages

# The kit's clock wire estimate is far above M5, where the trunks will run.
set_wire_rc -clock -layer M5
