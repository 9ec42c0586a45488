504 Bank group: a return without the group's register
=====================================================

Run 502 found that every return bit costs a bank group two horizontal lines:
the read crossbar gathers the bit from eight banks across the width into
the return register, and the outer group's chain bit crosses the width
again to meet it. Design review row 20 names the candidate that keeps the
crossbars in the groups: the collector registers the return, and a bank
group's return becomes ``chain_in`` OR its crossbar output, unregistered,
so that each bit can run as one line that picks up the banks on its way.

As a trial outside the flow, the return register of ``smem_group_return``
was taken out (its output driven straight from the crossbar), the bank
group was synthesized and placed with the flow's scripts, and globally
routed with the flow's reserve. The collector, the testbench and the
constraints were not changed, so the return's budget is that of a
registered output and the slack below is not a figure of the candidate.

================================ ============== ==============
figure                           with register  without
                                 (run 502)
================================ ============== ==============
horizontal half perimeter (mm)   458.5          409.0
of it the crossings (mm)         189.2          226.3
of it synthesized logic (mm)     109.2          52.4
vertical half perimeter (mm)     234.9          231.7
horizontal demand M2 + M4 + M6   825,865        748,974
M6 usage                         137.0%         126.9%
overflow (tracks)                316,817        248,492
gcell edges short                48,301         34,217
================================ ============== ==============

The gathered word and the chain did merge: the synthesized logic's
horizontal wire halved, and the crossings grew by the chain's share. In
all, the horizontal half perimeter fell by 11% and the global router's
horizontal demand by 9%, which leaves M2, M4 and M6 at 109%, 116% and 127%
of what the router may fill. The crossings alone, 226 mm, are 36% of the
free horizontal track.

So this candidate is not enough on its own. The group needs about a third
less horizontal wire, which only fewer crossing bits can give: the store
beat (1,024 bits to every group) and the return chain (1,056 bits) are
where the bits are. The requirements place the write crossbar slice and the
read crossbar in each bank group and 1,056-bit returns into the collector,
so the next change goes through the design review with those figures.
Not checked: timing of the candidate, its collector side, and detailed
routing.
