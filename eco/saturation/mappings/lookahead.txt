# Saturating STATUS field 14: overflow by lookahead over the counter's upper bits
# The upper bits' product U, from the registers alone, is ready before the low bits' carry c3, so the overflow
# c3 & U follows c3 by one gate. Spare lines take the cluster's cell of that kind; move lines take one pin of a
# released cell from the net that it holds in release 1.2 to a new net.

# Any of bits 3 to 15 low: the inverse of U
spare g21 nand2 Y=eco2_low_9_13     A=eco1_n21229 B=eco1_n21233
spare g21 ao21  Y=eco2_low_3_4      A1=eco1_n02946 A2=eco1_n02946 B=eco1_n02947
spare g21 ao22  Y=eco2_low_5_6      A1=eco1_n02948 A2=eco1_n02948 B1=eco1_n02949 B2=eco1_n02949
spare g21 oa22  Y=eco2_low_7_8      A1=eco1_n02950 A2=eco1_n02951 B1=eco1_n02950 B2=eco1_n02951
spare g21 nor2  Y=eco2_high_10_11   A=eco1_n02953 B=eco1_n02954
spare g10 nor2  Y=eco2_high_12_14   A=eco1_n02955 B=eco1_n02957
spare g10 nand2 Y=eco2_low_10_14    A=eco2_high_10_11 B=eco2_high_12_14
spare g10 ao21  Y=eco2_low_3_6      A1=eco2_low_3_4 A2=eco2_low_3_4 B=eco2_low_5_6
spare g10 ao22  Y=eco2_low_7_14     A1=eco2_low_7_8 A2=eco2_low_7_8 B1=eco2_low_10_14 B2=eco2_low_10_14
spare g10 oa22  Y=eco2_low_9_15     A1=eco2_low_9_13 A2=eco1_n02958 B1=eco2_low_9_13 B2=eco1_n02958
spare g22 ao21  Y=eco2_low_3_14     A1=eco2_low_3_6 A2=eco2_low_3_6 B=eco2_low_7_14
spare g22 ao22  Y=eco2_upper_n      A1=eco2_low_3_14 A2=eco2_low_3_14 B1=eco2_low_9_15 B2=eco2_low_9_15

# Overflow, and the hold enable that keeps bits 3 to 15
spare g11 nor2  Y=eco2_overflow     A=eco2_upper_n B=eco1_n23348
spare g11 ao22  Y=eco2_hold_enable  A1=eco2_overflow A2=eco2_overflow B1=eco1_n09029 B2=eco1_n09029

# Bits 0 to 2 set on overflow
spare g11 inv   Y=eco2_beat         A=eco1_n09029
spare g11 oa21  Y=eco2_beat_live    A1=eco2_beat B=eco1_n09047
spare g11 ao21  Y=eco2_next0        A1=eco2_overflow A2=eco2_beat_live B=eco1_n23336
spare g11 oa22  Y=eco2_sum1         A1=eco1_n23342 A2=eco2_overflow B1=eco1_n23342 B2=eco2_overflow
spare g22 oa22  Y=eco2_sum2         A1=eco1_n23346 A2=eco2_overflow B1=eco1_n23346 B2=eco2_overflow

move eco1_39791 A eco1_n09029 eco2_hold_enable
move register:0 D eco1_n23336 eco2_next0
move eco1_39797 B2 eco1_n23342 eco2_sum1
move eco1_39800 B2 eco1_n23346 eco2_sum2
