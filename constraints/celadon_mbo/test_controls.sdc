# test controls held by case analysis in each mode

# Both controls are registers, and sign-off reads the layout flat, so the
# constants go on the registers' own output pins. The flops keep the RTL's
# polarity and have only an inverted output, so QN carries the complement.
set test_mode_pins [get_pins -quiet u_tap.test_mode*/QN]
set bist_active_pins [get_pins -quiet u_bist_control.u_bist.active*/QN]
