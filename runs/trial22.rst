=======================================================
Release 2.2's port buffers and tree before the full run
=======================================================

These runs judged release 2.2's placement and tree before the full run
(run full22a). The placement trial p22a ran the flow's global placement,
resizing and detailed placement on run full21e's pin placement
(3_2_place_iop.odb, which holds release 2.1's synthesis, floorplan and
spares) with the flow of commit af82c61, at 8 threads. The tree trials ran
the tree stage (flow/pre_cts.tcl, flow/clock_trunk.tcl,
flow/clock_groups.tcl, the tree builder for clk_ring and flow/post_cts.tcl)
on p22a's placed database at 5 or 6 threads, and scripts/tree_stages.tcl on
the tree stage's global routes at SS, TT and FF. None of them is routed.

Where release 2.1 put its port buffers
--------------------------------------

Distance from each port's pin to its cell, Manhattan, pin centre to cell
centre (scripts/port_distances.tcl): an input's first cell, an output's last
cell, a clock port's first tree cell. Signal ports only in the first two
columns; 26 descriptor inputs that no cell reads have no cell and are left
out.

.. list-table::
   :header-rows: 1

   * - database
     - inputs, mean / largest (um)
     - outputs, mean / largest (um)
     - clock ports' first cells (um)
   * - run full20c (release 2.0), placed
     - 18.9 / 149.6 (desc_data[3])
     - 48.3 / 142.7 (scan_out[6])
     - no tree yet
   * - run full20c, routed
     - 14.4 / 149.6
     - 48.2 / 142.6
     - 2.8 / 2.9
   * - run full21e (release 2.1), placed
     - 16.3 / 153.6 (scan_in[3])
     - 105.1 / 309.9 (scan_out[13])
     - no tree yet
   * - run full21e, routed
     - 12.5 / 77.0 (scan_in[3])
     - 100.6 / 271.2 (scan_out[14])
     - 2.9 / 2.9
   * - trial p22a, placed
     - 2.7 / 3.6 (scan_in[3])
     - 2.5 / 3.6 (scan_out[2])
     - no tree yet
   * - run full22a, placed
     - 2.7 / 3.6 (scan_in[3])
     - 2.5 / 3.6 (scan_out[2])
     - no tree yet

Three causes, each seen in the databases of run full21e:

* The flow's port buffering (buffer_ports) ran just before the global
  placement and left its buffers free. With the pins placed at the
  floorplan, release 2.1 skipped the placement without pins, so its one
  global placement started every cell at the centre; a port buffer on a
  two-pin line from its pin to its logic has the same wire length anywhere on
  that line, and the density spreading left it anywhere. The outputs other
  than scan_out stood 47.4 um from their pins on average (largest 62.4 um,
  pred_valid) against 9.9 um in release 2.0, whose placement without pins
  (3_1_place_gp_skip_io) had put the logic first.
* The chains are stitched after the global placement (flow/scan_stitch.tcl),
  and the buffer that the stitch gave each scan output stood at the chain's
  last flip-flop, not at the pin: scan outputs 191.7 um on average in
  release 2.1 and 105.8 um in release 2.0.
* The scan inputs had no buffer: the chain's first flip-flop took the pin's
  net (scan_in[3]'s flip-flop 153.6 um from its pin as placed).
* A hold repair put its delay cell on the port's net, between pin and buffer
  (desc_data[1]'s HB4xp67 at 30.8 um as routed), so the routed first cell of
  an input is often a hold cell.

Release 2.2's flow (commit af82c61): flow/port_buffers.tcl runs before the
global placement in place of buffer_ports (DONT_BUFFER_PORTS), gives every
signal port that a cell reads, and every scan input, a BUFx2 of its own on
the free sites nearest its pin, fixes it (FIRM), and keeps the port's net
from the repairs; flow/post_cts.tcl keeps those nets again after releasing
the tree's. The chains reach the scan ports through these buffers.

The placement check (scripts/check_floorplan.tcl, in CI's early check and
in the own checks on the routed layout) fails on any signal port whose net
does not meet a single buffer within 10 um, and, on the routed layout, on a
clock port whose first tree cell is further. On run full21e's databases it
failed with 71 ports off as placed and 130 as routed. On p22a's placed
database with output_pred_data_0 moved 30 um east (a copy written for the
purpose) it failed::

  check_floorplan: FAIL placed port cells: 135 signal ports, each on one buffer or tree cell
  within 10 um of its pin, farthest 32.28 um at pred_data[0], 26 unread inputs apart (1 off)
  {pred_data[0] (1 cells, BUFx2_ASAP7_75t_L output_pred_data_0 at 32.28 um)}
  check_floorplan: FAIL, 1 checks failed

Port paths at placement, ideal clocks
-------------------------------------

scripts/port_paths.tcl on 3_place.odb with placement parasitics, the worst
slack of each port class in ps (slow: SS libraries with the late derate;
fast: FF). Run full21e's placed database against trial p22a's.

.. list-table::
   :header-rows: 1

   * - class
     - setup SS
     - setup FF
     - hold SS
     - hold FF
   * - input desc_data
     - 267.4 -> 306.7
     - 321.5 -> 341.9
     - 42.2 -> 23.5
     - 17.4 -> 6.5
   * - input desc_valid
     - 245.3 -> 281.8
     - 311.1 -> 328.1
     - 79.0 -> 49.5
     - 34.4 -> 18.7
   * - input pred_ready
     - 176.7 -> 193.1
     - 331.7 -> 335.7
     - 95.6 -> 81.1
     - 45.0 -> 39.5
   * - input sample_data
     - 481.1 -> 486.0
     - 513.4 -> 515.3
     - 12.3 -> 12.8
     - 0.1 -> 0.5
   * - input sample_valid
     - 449.2 -> 444.4
     - 496.8 -> 494.4
     - 51.7 -> 55.5
     - 20.0 -> 22.1
   * - input scan_en
     - none
     - none
     - 68.8 -> 72.8
     - 36.2 -> 53.9
   * - input scan_in
     - 332.0 -> 308.3
     - 422.6 -> 409.3
     - 11.8 -> 27.2
     - 2.4 -> 9.5
   * - output desc_ready
     - 124.4 -> 103.2
     - 249.9 -> 224.2
     - 156.4 -> 131.2
     - 78.5 -> 61.5
   * - output pred_data
     - 310.8 -> 262.5
     - 395.9 -> 378.7
     - 113.4 -> 152.2
     - 57.8 -> 74.0
   * - output pred_valid
     - 112.7 -> 196.1
     - 289.3 -> 328.6
     - 195.8 -> 172.9
     - 98.1 -> 89.5
   * - output sample_ready
     - 226.3 -> 291.0
     - 377.6 -> 409.5
     - 149.7 -> 161.6
     - 72.4 -> 77.6
   * - output scan_out
     - 135.7 -> 238.0
     - 255.3 -> 386.6
     - 105.5 -> 113.3
     - 55.5 -> 54.6

The descriptor inputs arrive sooner behind their own buffer and lose hold
margin (17.4 to 6.5 ps at FF), as the plan expected; desc_ready's output
setup loses 21.2 ps at SS to the wire that its logic now drives, and keeps
103.2 ps. The clk_ring ports (ring_*) and the resets are far from any bound
and left out.

Tree trials
-----------

Latency is sign-off's measure (the mean of early and late) over clk_core's
registers on the tree stage's global routes; run full21e's tree stage read
again the same way. Port registers: the farthest of the 132 from the mean.

.. list-table::
   :header-rows: 1

   * - trial
     - trunk
     - latency SS / TT / FF (ps)
     - against full21e (ps)
     - largest tree slew SS (ps)
     - port registers SS (ps)
   * - full21e tree stage
     - 4 feed stages of 39.6 um, LVT
     - 414.0 / 321.1 / 267.4
     - 0
     - 47.6
     - +8.6
   * - t22a
     - as full21e, on p22a
     - 422.0 / 328.4 / 274.1
     - +8.0 / +7.3 / +6.7
     - 57.8 (a register's clock pin)
     - -22.8
   * - t22b
     - 3 feed stages of 52.8 um (stage_reach 60 um), LVT
     - 405.1 / 316.2 / 264.4
     - -8.9 / -4.9 / -3.0
     - 48.2
     - -21.1
   * - t22d
     - as t22b, feed SLVT
     - 389.3 / 305.9 / 259.2
     - -24.7 / -15.2 / -8.2
     - 48.2
     - -21.1
   * - t22c
     - as t22b, every trunk cell SLVT
     - 374.8 / 296.6 / 254.5
     - -39.2 / -24.5 / -12.9
     - 48.2
     - -20.3

The feed's inputs met 32.0 to 38.9 ps at SS with 52.8 um stretches (t22b,
18.4 to 24.7 ps at 40 um in run full21e), so the 50 ps bar allows one feed
stage fewer; 80 um stretches had met 67.6 ps (trial tree21j). With the
number of stages so set, the insertion is centred by the feed cells' speed.

Release 2.1's models read +11.0 ps rising and +24.7 ps falling at SS against
release 1.1's (+13.0 / +18.2 at TT, +12.7 / +14.9 at FF). Both edges lie
within 15 ps for a move of the latency between -26.0 and -9.7 ps at SS,
-28.0 and -3.2 ps at TT and -27.7 and +0.1 ps at FF. Two SLVT feed stages,
interpolated between t22b and t22d at about -19 / -12 / -6 ps, keep every
corner at least 6 ps inside; t22b misses SS by 0.8 ps and t22d is 1.3 ps
inside at SS. Commit 3ad5fe3 takes two SLVT feed stages, on the assumption
that the routed latency moves as the tree stage's does (run full21e's routed
latency was 32.8 ps under its tree stage's at SS).

The falling edge limits. Each BUFx24 passes a falling edge later than a
rising one; scripts/buffer_edges.py reads the kit's tables at 35 ps input
slew and 15 and 30 fF (build/platform/asap7_m7/lib/NLDM of run full22a):

.. list-table::
   :header-rows: 1

   * - corner
     - BUFx24 LVT, fall less rise (ps)
     - BUFx24 SLVT, fall less rise (ps)
   * - SS
     - +4.1 / +3.6
     - +3.2 / +2.9
   * - TT
     - +2.7 / +2.4
     - +2.4 / +2.3
   * - FF
     - +2.1 / +1.9
     - +1.8 / +1.8

Release 2.1's path from pin to register passes more buffer stages than
release 1.1's, so its falling edge drifts 13.7 ps further at SS than release
1.1's did, 5.2 ps at TT and 2.2 ps at FF.

The port registers' spread grew from +8.6 to about -21 ps on the new
placement (matrix_capture_q[0][19] early), within the tree stage's 30 ps.
