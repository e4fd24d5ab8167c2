# the macros stay on the clock net, since the tree builder balances their
# pins with the registers; hung on the built tree by a buffer of their own,
# the partition's register files came 20 to 70 ps late, and loaded its trunks
set_wire_rc -clock -layer M5
