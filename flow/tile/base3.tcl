# fpe_tile, third base: settings beside the second base's
