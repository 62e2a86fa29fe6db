# Sylph-RPE 100 MHz grade layout settings

# Repair
# The grade meets the qualification's 1.0 ns transition in its own closure, so
# repair aims 20% below it.
set slew_limit 1.0
set slew_margin 20
