# fpe_top, third base: settings beside the second base's
