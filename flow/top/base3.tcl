# fpe_top, third base: settings beside the second base's

# One set of capture flops per channel, behind the bank multiplexer, with
# the channel's own clock gate
set setting(capture_per_channel) 1
