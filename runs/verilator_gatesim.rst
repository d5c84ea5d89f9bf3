Gate simulation in Verilator with the kit's cell models
=======================================================

The routed netlist passes the testbench in the project's simulator, which
reads the kit's cell models, and in the sign-off's gate simulation, which
runs Verilator on cells built from the Liberty files. We ran the same
netlist in Verilator 5.046 with the kit's own cell models
($FLOW_HOME/platforms/asap7/verilog/stdcell), and it failed from the first
frame. The cause is in how Verilator builds the kit's flop models. It is
not a fault of the design, and the design needs no change.

What was run
------------

The netlist was build/dcu/final.v of the current layout. The cell models
were the run-time copies that scripts/sim_cells.py writes for the three Vt
flavours. The memory models and the testbench were those in the
repository. The build and the run were::

    python3 scripts/sim_cells.py --out build/vl/cells
    verilator --binary --timing --x-initial unique --x-assign unique -j 3 \
        -Wno-fatal -Wno-lint -Wno-style --top-module dcu_tb --Mdir build/vl/obj_kit -o sim \
        -f build/vl/cells/cells.f models/fakeram7_2048x39.v models/fakeregfile_64x64.v \
        build/dcu/final.v tb/dcu_tb.sv
    build/vl/obj_kit/sim +test=config +verilator+rand+reset+2 +verilator+seed+1

As a reference, the config run in the project's simulator, with the same
cell copies, memory models and netlist and without specify blocks, gave
BENCH PASS with the same summary line as below.

The Verilator build took 4 min 42 s. With the lint and style warnings
turned off, Verilator warned only about the ignored specify blocks (600
lines) and about statically unknown delays in the testbench (14 lines).
The config run has the shortest command list of the testbench's runs.

What failed
-----------

The 28,472 output beats before the first frame (the store echoes) matched.
From beat 0 of the first frame on, the pixel beats differed by a few tens
of counts in each pixel::

    BENCH FAIL: output beat 28473, frame beat 0 (row 0, columns 0 to 7) of out_0: expected tuser 01 tlast 0
      data 2318231423202312233c231b23132336, seen tuser 01 tlast 0 data 231c2316233323292320230b23132343
      (cycle 57241, 42416.581 ns)
    summary: 49044 beats out, latency 8 to 8 over 49044 beats, 0 short-frame markers after at most -1, ...
    BENCH FAIL: 20511 errors

The latency was 8 cycles on all 49,044 beats, and each of the 40
mismatches that the testbench prints had the expected TUSER and TLAST and
wrong pixel data. The control held, and the pixel values did not.

Diagnosis
---------

The scan flops of the netlist (SDFHx1 to SDFHx4, 17,842 instances) are
modelled in the kit by the user-defined primitive ``altos_dff``, an edge
table. Verilator 5.046 turns a sequential primitive into an edge-triggered
process whose output is written by a blocking assignment. In the
generated model each of the 17,842 flop outputs (``int_fwire_IQN``) is
written that way inside Verilator's active region, and none in its
non-blocking region.
A flop that is evaluated after its driver in the same time step then
takes the driver's new value instead of the old one. Which paths race
depends on Verilator's evaluation order, so part of the design works and
part does not.

A shift register of four flops built on a five-row edge primitive of our
own (no kit file) shows the same race. One pulse on ``d`` was clocked in,
and ``q`` was printed at each falling edge:

.. list-table::
   :header-rows: 1

   * - falling edge
     - Verilator 5.046, q[3:0]
     - Icarus Verilog, q[3:0]
   * - 3
     - 1111
     - 0001
   * - 4
     - 0000
     - 0010
   * - 5
     - 0000
     - 0100
   * - 6
     - 0000
     - 1000

The same test with the kit's SDFHx1 collapsed a three-flop chain in one
edge, while a behavioural flop with a non-blocking assignment shifted
correctly even behind three clock buffers. The kit's clock gate is built on
the level-sensitive primitive ``altos_latch``, which Verilator places with
the clock logic, and it gated a single pulse correctly.

We then swapped models in the full netlist, one group at a time. Every
build kept the kit's combinational models.

.. list-table::
   :header-rows: 1

   * - scan flops
     - clock gates
     - config run
     - wall time of the run
   * - kit (``altos_dff``)
     - kit (``altos_latch``)
     - BENCH FAIL, 20,511 errors
     - 288 s
   * - behavioural, non-blocking
     - behavioural latch
     - BENCH PASS
     - 107 s
   * - behavioural, non-blocking
     - kit (``altos_latch``)
     - BENCH PASS
     - 145 s

The behavioural flop is ``always @(posedge CLK) QN <= SE ? ~SI : ~D;``,
which is the Liberty function of SDFHx. The workload run with the kit's
models failed in the same way, at beat 0 of its first frame (cycle
56430, 31,850 errors). With the kit's clock gates and the behavioural
flops, every run of the testbench that we tried passed:

.. list-table::
   :header-rows: 1

   * - run
     - kit's flops
     - behavioural flops
   * - config
     - BENCH FAIL, 20,511 errors
     - BENCH PASS
   * - workload
     - BENCH FAIL, 31,850 errors
     - BENCH PASS
   * - stalls, seeds 1 to 3
     - not run
     - BENCH PASS
   * - malformed
     - not run
     - BENCH PASS
   * - telemetry
     - not run
     - BENCH PASS
   * - reset_core
     - not run
     - BENCH PASS
   * - reset_tel
     - not run
     - BENCH PASS
   * - reset_both, seeds 1 to 3
     - not run
     - BENCH PASS

We also proved that each of the 169 combinational models in the kit's AO,
OA, SIMPLE and INVBUF files equals the function of its cell in the RVT
Liberty files, one SAT proof per cell in Yosys. The functions are the same
in the LVT and SLVT files and at the SS corner. The check was seen to fail
once: with one product term of the FAx1 model changed, it reported FAx1 as
different.

Fix
---

None is needed in the design. A Verilator run with the kit's models must
not use the kit's flop primitives. It needs behavioural flops with
non-blocking assignments in their place, as the flow's own Verilator
models of DFFHQN do. The clock gates and the combinational cells can stay
as the kit has them. The sign-off's gate simulation and the project's
simulator are not affected.

Not run
-------

* Every run but config and workload with the kit's flops.
* Other seeds of Verilator's random reset than 1.
* The post-synthesis netlist, which has the same flop models.
* A waveform comparison that names the first register to differ. The model
  swap above locates the fault at the flop primitive instead.
