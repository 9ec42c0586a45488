502 Bank group: where the horizontal wiring goes
================================================

Runs 302 and 401 showed that the bank group asks for more horizontal
tracks than M2, M4 and M6 hold. Before any change to the architecture we
measured which nets ask for them, on the placed bank group of the sign-off
build (the layout of run 602), and tried the one change that the flow alone
could make.

Wire by kind
------------

Half-perimeter wire length of every signal net at placement, split by what
drives the net:

=================================================== ====== ========== ==========
nets                                                count  horizontal vertical
                                                           (mm)       (mm)
=================================================== ====== ========== ==========
feedthrough and return-chain crossings (port pairs) 2,946  189.2      15.3
other nets made by the port buffering               2,259  21.9       23.0
port pins to their buffers                          5,209  57.9       21.7
synthesized logic                                   17,714 109.2      85.9
repair buffers (rebuffer, remap, load and slew)     3,511  42.0       54.2
bank outputs                                        295    13.0       25.8
return register and the rest                        3,022  25.4       8.9
all                                                 34,956 458.5      234.9
=================================================== ====== ========== ==========

The raw capacity over the 96.9 x 126.1 um partition is about 785 mm of
horizontal track (M2 at 0.036 um, M4 at 0.048 um, M6 at 0.064 um).
The banks block M2 and M4 over 66.9 x 42 um, and the M6 straps take 9% of
M6, which leaves about 630 mm. Routed wire is longer than the half
perimeter, and M2 is shared with the cells' pin access, so 458 mm of
horizontal half perimeter is far beyond what the router can place, while
the vertical layers (about 490 mm left after the banks and straps) carry
235 mm. The global router's table of the same placement::

    M2    273292 of 238778   114.45%
    M4    292165 of 239243   122.12%
    M6    260408 of 190037   137.03%
    M3    265771 of 325811    81.57%
    M5    233892 of 280292    83.45%
    Overflow: 316817 tracks on 93595 gcell edges, 48301 edges short of tracks.

The crossings alone, about 2,600 bits that run from edge to edge, take
190 mm whatever the placement, 30% of what is left. They are set by the
architecture. The logic's own horizontal wire, about 200 mm, follows from
the read crossbar: each of the 1,056 return bits gathers from eight banks
spread across the width, and then meets the outer group's chain bit, so
every return bit costs two horizontal lines across the group.

Inner loads on the crossing net
-------------------------------

The placement stage gives every feedthrough a pair of buffers, one beside
each pin, and hangs the inner loads (write crossbar and pass decode) on a
third buffer at the input. That costs a second horizontal line for each
store and pass bit. As a trial outside the flow, the inner loads were moved
onto the crossing net itself, so that each bit runs as one line with taps.

=================================== ============== ==============
figure at global route              third buffer   loads on the
                                    (flow)         crossing net
=================================== ============== ==============
horizontal demand M2 + M4 + M6      825,865        796,414
usage of all layers                 104.0%         104.2%
gcell edges short                   48,301         43,963
total wire length (um)              877,172        886,606
WNS slow (ps)                       -109.1         -144.6
=================================== ============== ==============

Horizontal demand fell by 3.6% and setup got 35 ps worse, as the repairs
buffered the loaded crossing nets into trees. The flow keeps the third
buffer.

What follows
------------

No setting of the flow brings the horizontal wire near what the layers
hold. A fix must take whole lines out of the group: for example, a return
that the collector registers, so that a bank group's return runs as one
OR chain from edge to edge, picking up each bank on its way, in place of a
gathered word and a separate chain (about 1,056 lines, or 90 mm, fewer).
That is an architecture change, and it goes through the design review
first (design review row 20). Not checked: the collector, whose side pins
and stacked SRAM rows crowd it the same way (run 402).
