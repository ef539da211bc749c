# Release 1.4 zero mode on release 1.3's lane. Each normalizer's level
# registers take blank = over | zero_3 & other_over in place of over, and its
# flag keeps over. Cluster 09 serves X, cluster 13 serves Y.
spare spare_09_inv0
spare spare_09_oai
spare spare_13_oai
spare spare_13_inv0
spare spare_13_inv1
net eco_over_x_n
net eco_blank_x
net eco_blank_y
net eco_blank_y_n
net eco_over_y

# over_x is u_normalizer_x/_0723_ (OR3 _3340_), true polarity
disconnect spare_09_inv0 A
connect spare_09_inv0 A u_normalizer_x/_0723_
connect spare_09_inv0 Y eco_over_x_n

# blank_x, from not zero_3 (x), not over_y and not over_x
disconnect spare_09_oai A1
connect spare_09_oai A1 u_normalizer_x/_0134_
disconnect spare_09_oai A2
connect spare_09_oai A2 u_normalizer_y/_0678_
disconnect spare_09_oai B
connect spare_09_oai B eco_over_x_n
connect spare_09_oai Y eco_blank_x
disconnect load_slew4962 A
connect load_slew4962 A eco_blank_x
disconnect u_normalizer_x/_3456_ C
connect u_normalizer_x/_3456_ C eco_blank_x

# flag_x from over_x itself
disconnect u_normalizer_x/flag$_DFF_P_ D
connect u_normalizer_x/flag$_DFF_P_ D u_normalizer_x/_0723_

# not over_y is u_normalizer_y/_0678_ (AOI221 _3290_); blank_y from not
# zero_3 (y), not over_x and not over_y, inverted for the old not-over_y loads
disconnect spare_13_oai A1
connect spare_13_oai A1 u_normalizer_y/_0134_
disconnect spare_13_oai A2
connect spare_13_oai A2 eco_over_x_n
disconnect spare_13_oai B
connect spare_13_oai B u_normalizer_y/_0678_
connect spare_13_oai Y eco_blank_y
disconnect spare_13_inv0 A
connect spare_13_inv0 A eco_blank_y
connect spare_13_inv0 Y eco_blank_y_n
disconnect u_normalizer_y/wire4958 A
connect u_normalizer_y/wire4958 A eco_blank_y_n
disconnect u_normalizer_y/_3404_ C
connect u_normalizer_y/_3404_ C eco_blank_y_n

# flag_y from over_y itself
disconnect spare_13_inv1 A
connect spare_13_inv1 A u_normalizer_y/_0678_
connect spare_13_inv1 Y eco_over_y
disconnect u_normalizer_y/flag$_DFF_P_ D
connect u_normalizer_y/flag$_DFF_P_ D eco_over_y

# In the scratch copy _0548_ is held as a special net, and the router met no
# corner-spacing rule against it: the first route of _0134_ came within
# 0.02 um of its corner on M3 at (9.3, 74.8) um. Rerouted with the touched
# nets, it is held to the rule like them.
reroute u_normalizer_x/_0548_

# The flag's scan input, held as a special net, left its SI pin as a bare
# shape beside D, and the new wire to D shorted it on M2 in every pass while
# new metal must stay inside the base abstract.
reroute u_normalizer_x/_0322_
