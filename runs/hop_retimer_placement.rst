Top placement
=============

Run T1 of the run table: the top RTL with provisional partition views, made
from the partition's placed database, since the routed views did not exist
yet. The die is 605.7 by 423.5 um, derived from the partition outline.

The placement has a WNS of −311 ps, and −460 ps after a global route, with a
total overflow of 183,602 (8.6% of the die above capacity, the worst at 208%
at the inner corner of u_port_xm and u_port_ym beside the channel, and along
the sensor keep-out). The worst path ran from the partition's destination
pins through the output decode and the priority grant, then fanned out over
about 270 ps of buffers to the 1,235 AND-OR gates of the select, all in the
cycle that crosses the middle column.

The fix was made in the RTL: the partitions now send the read-stage valid and
output code a cycle ahead, and the top registers every grant at the launch
edge, one copy for each 64-bit slice. Synthesis then estimates +81.7 ps on
that path, against −37.8 ps before, for 577 more flops at the top. The top has
not been placed again since.

Every middle-column cut stays within 70% of its tracks by count (62.8% at the
sensor's north half), so the overflow comes from where the cells and buses
were placed, not from the cut budget. A placement density of 0.35 gave less
overflow than 0.50 (183,602 against 193,304). The next placement, on the
partition's routed views and the new crossbar, is judged on this overflow
first.

Not run: the clock tree beyond one trial, detailed routing, and any sign-off
check but the early one.
