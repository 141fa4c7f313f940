# Clock tree evening

# Even out the built trees by the timer
# The tree builder balances by its own estimate, and the timer then found
# core_clk spread over about 59 ps at SS. This step of laypnr took it to 39.
repair_clock_tree -max_skew 30 -no_timing
