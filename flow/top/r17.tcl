# fpe_top, release 1.7 at 133 MHz: settings beside the third base's
# The rise lane a second gcell wider. With the clean stop's cells the first
# global route overflowed by 4 tracks at the top channels' mouths and at the
# column's top corner, where the read data fill the lane. The corridor's
# fences then hold their cells at 82.1%, the most that the frozen corridor
# leaves room for.
set setting(rise_lane) 74.4
set setting(corridor_density) 0.821
