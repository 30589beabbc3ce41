# Moves one VDD strap on M6 by one track (0.864 um) to the north
s/NEW M6 288 + SHAPE STRIPE ( 0 97584 ) ( 257472 97584 )/NEW M6 288 + SHAPE STRIPE ( 0 98448 ) ( 257472 98448 )/
