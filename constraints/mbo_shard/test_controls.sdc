# test controls held by case analysis

# The BIST select is a register, and sign-off reads the layout flat, so the
# constant goes on the register's own output pin. The flop keeps the RTL's
# polarity and has only an inverted output, so QN carries the complement.
set bist_active_pins [get_pins -quiet u_bist.active*/QN]
