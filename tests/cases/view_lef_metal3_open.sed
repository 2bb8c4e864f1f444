# The Metal3 obstructions over the block become Metal4 ones, so that Metal3 stays blocked in the keep-out alone
0,/^    LAYER Metal3 ;$/s/^    LAYER Metal3 ;$/    LAYER Metal4 ;/
