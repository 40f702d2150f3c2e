===================================
Testbench, coverage and mutants
===================================

These runs judge the RTL with signoff's function group. Unless a line says
otherwise they were made at commit 8451651 (bench and mutants) and 325c324
(coverage), with ``make function``.

Results
-------

::

   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   figures: bench_block_cycles=745 bench_solver_cycles=304
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
     all:     96.667 % (at least 85), 29 of 30 caught (3 others proved equivalent)
     control: 90 % (at least 70), 18 of 20 caught

The twelve bench runs take about 4.5 s of simulation together.

A failure of the RTL as Yosys reads it
--------------------------------------

The first mutants run stopped at its baseline: with no mutant on, every bench
run failed on the RTL as Yosys reads it, from the fifth prediction of a row
on, while Verilator's reading of the same RTL passed::

   BENCH FAIL: plan entry 0 (workload16 block 0) position x=4 y=0:
   got Cr 483 Cb 409, expected Cr 472 Cb 464

The filter's unit bench, run on the filter written back by Yosys, failed the
same way. The cause was the indexed part-select write of the incoming luma row
(``row_next[60 * word +: 60] <= ...``). Writing each word by its own case arm
(commit fa887b8) gives the same function in both readings, and the filter then
passed its unit bench both ways.

Survivors
---------

The first passing mutants run left six survivors. The bench gained three
checks (commit 8451651), and three survivors were caught:

* The ring's update-change detector with its previous value stuck at 1 copied
  the shadow at once after a core reset. The bench now fails when desc_ready
  rises before the ring could have answered the copy request.
* The solver sequencer's reset condition stuck at 0 left a stray coefficient
  write after a core reset at the end of a solve. The edges run sweeps a
  one-edge core reset over the end of a solve. A one-edge reset is shorter
  than the specified minimum of 8 cycles, so this step checks more than the
  specification promises.
* A pivot of exactly zero being taken as positive is caught by a lambda of
  0x11, written through the ring, which leaves one block's last pivot at zero.

Three survivors remain. Each was reasoned to change no output, and the first
was also compared by trace in the S2 unit bench:

* ccp_regress.sv, ahead_full stuck at 1: the read schedule depends only on the
  block size, so the luma read times and addresses are identical with and
  without it for all nine sizes.
* hermon_ccp.sv, the chroma owner register without its reset: in the cycles
  it differs, no chroma read can land, because the same reset cleared the
  landing flag.
* ccp_regress.sv, ``!priming`` stuck at 1 in the chroma issue: while priming
  is 1 the chroma slot is 0, so the term never changes the issue.

Gate-level simulation of the synthesized netlist (``--only gatesim``, build/flow
at commit 8451651) passed all twelve runs from three random starts and from all
ones. The same check on the final netlist could not run, since no 6_final.odb
existed, and counts as failed until it does.
