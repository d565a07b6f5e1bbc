# The stretch hold's own tests, run beside the released testbench's
stretch_cfg
stretch_hold
stretch_raise_fall
stretch_zero
stretch_hold_write
stretch_random
