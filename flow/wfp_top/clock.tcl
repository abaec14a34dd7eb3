# clock tree of the top, not built yet: clk enters at the foot of the vertical channel and a trunk of buffers runs up
# the channel to the die centre, where it branches to the four partition clock pins, the strips' registers and the
# two pointer macros. The branches to the partitions are balanced against the insertion delay that their timing
# views give, so that every flop and macro clock pin of the whole design stays under 595 ps with under 100 ps of skew
