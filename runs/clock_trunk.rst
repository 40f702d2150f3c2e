=======================
Clock trunk experiments
=======================

Release 1.1's tree, built by the tree builder from the west pin over the
whole 316 um core, spread clk_core's register arrivals over 302 to 456 ps at
SS once routed (sign-off, run full11) and put the port registers 55.7 ps
apart, against 52.6 ps at the 950 MHz grade. On the trial's placement at
1.052 ns (runs/trial20.rst) it spread the arrivals over 404.8 to 530.7 ps
(placement parasitics, clock wires estimated on M5, SS), the gated branches
412 to 464 ps on their means, and the port registers over 35.8 ps; the
repair after the tree then inserted 2,400 hold buffers.

The experiments below rebuilt the tree on the trial's placed database
(3_place.odb of commit 7d3d72a) with flow/pre_cts.tcl, the tree builder and
flow/post_cts.tcl without its timing repair, and read the arrivals at SS on
placement parasitics. "port registers" are the flip-flops that take an input
port or drive an output port through buffers (92 found), "spread" is the
earliest to the latest clk_core register, and "WNS" is the setup slack before
repair with the flow's constraints. They ran outside the repository's flow,
at 4 threads.

=====================================================  ===========  =============  ==========  ========  =======
variant                                                buffers      clk_core       port        WNS (ps)  failing
                                                       added to     registers      registers             after
                                                       balance      (ps)           spread (ps)           repair
=====================================================  ===========  =============  ==========  ========  =======
release 1.1's tree                                     none         404.8 to 530.7 35.8        -27.3     13
trunk, 8 taps, a gate clone for each region (1)        none         302.7 to 536.1 not read    -83.6
trunk, groups of 250, balanced                         548          632 to 676     10.5        -170.6
trunk ended at the centre, groups, balanced            150          594 to 638     12.3        -99.7
same, gates not cloned (one tree a gate)               137          mean 637.2     35.9        -57.6
same, clones only next to the gate (the flow's)        167          613.0 to 662.7 12.3        -47.0
=====================================================  ===========  =============  ==========  ========  =======

(1) Six of the sixteen gate clones had lost their clock input (see below),
so their registers had no arrival; the figures are of the others.

What each step showed:

* The tree builder keeps one clock gate of a net that it builds and
  disconnects the others (six of sixteen gate clones lost their clock input
  when the tap nets held registers and clones together). The tap nets are
  therefore left to the trunk script, and every group starts with a cell of
  its own: a BUFx4f for free-running registers, a gate clone for gated ones.
* The first trunk ended its feed 80 um short of the centre, so the east taps
  came 120 ps after the west ones (taps at 248 to 290 ps in the west and 365
  to 425 ps in the east). Ending the feed at the centre put every tap within
  60 ps before the wire cut, and the balance takes up the rest.
* A group of many registers gets more levels than a small one: group means
  spread from 454 to 617 ps before balancing. Balancing with BUFx2 chains at
  the groups' inputs, taken at 20 ps a stage over four rounds, brings them
  within 19.4 ps of each other; taken at 14 ps a stage it overshot and added
  548 buffers.
* A gate clone far from the gate's enable logic misses its enable: the
  clone of u_cg_s3 in region 2, 160 um from the gate, read -102.7 ps at its
  ENA pin, since its clock arrives at the tap, 166 ps before the registers
  below it, and the enable comes through the reset's fan-out tree. Clones
  are therefore made only in the gate's own region and the regions next to
  it, and farther registers join the nearest clone.
* Without clones, each gate's tree spans up to three regions and the port
  registers spread over 35.9 ps again.

The flow's variant costs insertion: every clk_core register now arrives with
the latest group, about 630 ps at SS on placement parasitics against a mean
of 434 ps with release 1.1's tree, and the trunk with its wire cuts takes
about 400 ps to the taps. On the trial's placement the repair after the tree
added 29 hold buffers, against 2,400 with release 1.1's tree, and met setup
with the flow's constraints (+2.7 ps).

On the routed layout
--------------------

Run full20a (runs/full20a.rst) built the flow's variant on release 2.0's
placement: 302 balancing buffers, group means 700.6 to 719.2 ps at SS on
placement parasitics, and after the repair of the tree 2,380 hold buffers.
With sign-off's parasitics the mean clk_core insertion is 640.3 ps at SS and
386.6 ps at FF (370.1 and 232.8 ps in release 1.1), the port registers lie
within 58.0 ps of their mean at SS, 41.5 ps at TT and 31.2 ps at FF, against
the grade's 52.6 ps, and the clock-pin slew is 46.4 ps at TT. The register
that misses, u_unpack.sample_ready_q, arrives 58 ps before the mean at SS;
the balance evens out group means, not the registers within a group. The
timing ECO split two clock nets (a gate clone's net with one far sink at
66.9 ps, and one at 61.4 ps).
