# Release 1.2's setup mend on release 1.0's fill_valid path: edits of the
# routed top, written by hand, sourced after the changed cones.
#
# fill_valid enters the enables of the fill queue's two clock gates, whose
# clock arrives about 207 ps before the mean arrival that the port budget
# counts from, through four and seven stages of logic. The cones are
# rewritten so that fill_valid meets each enable in one gate. With
#
#   a = _32603_/A, b = _32605_/B, c = _32617_/A2, r = _32617_/B,
#   d = _32618_/B1, e = _32606_/A
#
# the released gates compute
#
#   x = fill_valid & a              (_32603_, AND2)
#   o = x | b                       (_32605_, OR2)
#   p = (o | c) & r                 (_32617_, OA21)
#   q = (p & o & c) | (d & x)       (_32618_, AO32)
#   spare enable = x & q            (_32619_, AND2)
#   head enable  = e & o            (_32606_, AND2)
#
# With fill_valid at 0, x and the spare enable are 0. With it at 1, x = a
# and o = a | b, so q = (r & c & (a | b)) | (d & a), and a & q =
# a & ((r & c) | d). Hence
#
#   spare enable = fill_valid & a & ((r & c) | d)
#   head enable  = (fill_valid & (e & a)) | (e & b)
#
# None of a, b, c, d, e and r depends on fill_valid. The two enables move
# to the new gates, and the dead-cell sweep removes _32619_ and _32606_.
# fill_valid is taken at _32603_/B, after its port buffer and two
# inverters, whose last one (INVx8) stands by the clock gates; the side
# inputs are joined directly, without taps, as they are early. The sign-off
# command's equivalence check holds the new netlist to the RTL.

proc timing_join {name pin net} {
  [eco_term [eco_instance $name] $pin] connect $net
}

set timing_fill_valid [eco_pin_net _32603_ B]
set timing_a [eco_pin_net _32603_ A]
set timing_b [eco_pin_net _32605_ B]
set timing_c [eco_pin_net _32617_ A2]
set timing_r [eco_pin_net _32617_ B]
set timing_d [eco_pin_net _32618_ B1]
set timing_e [eco_pin_net _32606_ A]
set timing_spare {u_fill_queue.u_spare_gate/u_icg}
set timing_head {u_fill_queue.u_head_gate/u_icg}

# spare enable = fill_valid & a & ((r & c) | d)
eco_cell AO21x2_ASAP7_75t_SL {status_timing_0}
eco_anchor {status_timing_0} $timing_spare
timing_join {status_timing_0} A1 $timing_r
timing_join {status_timing_0} A2 $timing_c
timing_join {status_timing_0} B $timing_d
eco_connect {status_timing_0} Y timing_rcd
eco_cell AND3x2_ASAP7_75t_SL {status_timing_1}
eco_anchor {status_timing_1} $timing_spare
timing_join {status_timing_1} A $timing_a
eco_connect {status_timing_1} B timing_rcd
timing_join {status_timing_1} C $timing_fill_valid
eco_connect {status_timing_1} Y timing_spare_enable
eco_reconnect $timing_spare ENA timing_spare_enable

# head enable = (fill_valid & (e & a)) | (e & b)
eco_cell AND2x2_ASAP7_75t_SL {status_timing_2}
eco_anchor {status_timing_2} $timing_head
timing_join {status_timing_2} A $timing_e
timing_join {status_timing_2} B $timing_a
eco_connect {status_timing_2} Y timing_ea
eco_cell AND2x2_ASAP7_75t_SL {status_timing_3}
eco_anchor {status_timing_3} $timing_head
timing_join {status_timing_3} A $timing_e
timing_join {status_timing_3} B $timing_b
eco_connect {status_timing_3} Y timing_eb
eco_cell AO21x2_ASAP7_75t_SL {status_timing_4}
eco_anchor {status_timing_4} $timing_head
eco_connect {status_timing_4} A1 timing_ea
timing_join {status_timing_4} A2 $timing_fill_valid
eco_connect {status_timing_4} B timing_eb
eco_connect {status_timing_4} Y timing_head_enable
eco_reconnect $timing_head ENA timing_head_enable
