# Saturating STATUS field 14 on release 1.2's spares
# The specification's section on the saturating field derives this mapping. Each spare line takes the cluster's
# cell of that kind and names the net on its output and on each input. Each move line takes one pin of a released
# cell from the net that it holds in release 1.2 to a new net.

spare g11 nor2       Y=eco2_overflow     A=eco1_n02958 B=eco1_n23387
spare g11 inv_strong Y=eco2_overflow_n   A=eco2_overflow
spare g11 inv        Y=eco2_beat         A=eco1_n09029
spare g11 nand2      Y=eco2_hold_enable  A=eco2_beat B=eco2_overflow_n
spare g11 ao22       Y=eco2_sum1         A1=eco1_n23342 A2=eco1_n23342 B1=eco2_overflow B2=eco2_overflow
spare g11 oa22       Y=eco2_sum2         A1=eco1_n23346 A2=eco2_overflow B1=eco1_n23346 B2=eco2_overflow
spare g11 oa21       Y=eco2_beat_live    A1=eco2_beat A2=eco2_beat B=eco1_n09047
spare g11 ao21       Y=eco2_next0        A1=eco2_overflow A2=eco2_beat_live B=eco1_n23336

move eco1_39791 A eco1_n09029 eco2_hold_enable
move eco1_39797 B2 eco1_n23342 eco2_sum1
move eco1_39800 B2 eco1_n23346 eco2_sum2
move register:0 D eco1_n23336 eco2_next0
