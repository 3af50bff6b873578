# COUNT CANDIDATES PAST THE SIXTEENTH
# Release 1.2.1: the dropped-detections counter also steps for a candidate that finds the list of sixteen full. In
# the base the counter's step enable is u_cluster._0137_ = !(_0133_ | _0136_), where _0133_ is high unless a
# detection is allowed with the counter below 255 and no tracker claimed, and _0136_ is a slot claim. net7234 is
# "below 255", buffered next to the enable. The patch adds
#   overflow = candidate_valid_q & listed_q[4]
# and gives the enable's NOR _0133_ & !(overflow & net7234) and _0136_ & !(overflow & net7234) instead, so that
#   step = _0137_ | (overflow & net7234).
# Only _0133_ and _0136_ lose a pin, and both are wired on Metal1 and Metal2 alone. Each spare is the nearest free one
# of its kind by spares_near: the first two to the candidate and list-count registers, the rest to u_cluster._2493_,
# the enable's NOR. The nearest a21oi, spare_g36_a21oi_1_1, is passed over: any net on its A2 pin came within
# Metal1 spacing of the tie wiring of the spare beside it, which the router could not clear in two trials.

# OVERFLOW
take_spare spare_g13_nand2_1_1 nand2
take_spare spare_g13_inv_1_1 inv
add_net eco_overflow_n
add_net eco_overflow
connect spare_g13_nand2_1_1/A u_cluster.candidate_valid_q
connect spare_g13_nand2_1_1/B {u_cluster.listed_q[4]}
connect spare_g13_nand2_1_1/Y eco_overflow_n
connect spare_g13_inv_1_1/A eco_overflow_n
connect spare_g13_inv_1_1/Y eco_overflow

# NO DROP
take_spare spare_g36_inv_1_1 inv
take_spare spare_g16_a21oi_1_1 a21oi
add_net eco_no_drop_n
add_net eco_no_drop
connect spare_g36_inv_1_1/A u_cluster._0133_
connect spare_g36_inv_1_1/Y eco_no_drop_n
connect spare_g16_a21oi_1_1/A1 eco_overflow
connect spare_g16_a21oi_1_1/A2 net7234
connect spare_g16_a21oi_1_1/B1 eco_no_drop_n
connect spare_g16_a21oi_1_1/Y eco_no_drop
reconnect u_cluster._2493_/A eco_no_drop

# NO CLAIM
take_spare spare_g36_inv_1_0 inv
take_spare spare_g36_a21oi_1_0 a21oi
add_net eco_no_claim_n
add_net eco_no_claim
connect spare_g36_inv_1_0/A u_cluster._0136_
connect spare_g36_inv_1_0/Y eco_no_claim_n
connect spare_g36_a21oi_1_0/A1 eco_overflow
connect spare_g36_a21oi_1_0/A2 net7234
connect spare_g36_a21oi_1_0/B1 eco_no_claim_n
connect spare_g36_a21oi_1_0/Y eco_no_claim
reconnect u_cluster._2493_/B eco_no_claim
