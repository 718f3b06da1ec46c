# fpe_top, third base: settings beside the second base's

# One set of capture flops per channel, behind the bank multiplexer, with
# the channel's own clock gate
set setting(capture_per_channel) 1

# The rise lane one gcell wider. The read data's 208 wires filled 96% of the
# 216 tracks that the halo and a 60 um lane hold, and the lane overflowed at
# the channels' mouths. The corridor's fences hold their cells at 78% to make
# the room.
set setting(rise_lane) 67.2
set setting(corridor_density) 0.78
