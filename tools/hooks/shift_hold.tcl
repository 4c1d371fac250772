# Shift hold repair: buffer only the ends that miss the hold margin, and keep
# nothing in hand at the ends that meet it. The others are func's own hold
# paths, which func's repairs have already given their margin; without this
# option the bank took 191 buffers where no end missed the margin.
set tool_options {-hold_missed_only}
