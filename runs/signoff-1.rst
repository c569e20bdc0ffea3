First full sign-off run
=======================

Run ``signoff-1``: ``signoff run signoff/rca.toml -j 10 --record`` on the routed database of run ``final-1`` (RTL
22b0708, flow 5ee6f94), from a snapshot of commit 3036d67. It ran all three modes at SS, TT and FF with parasitics
extracted from the routed database, and took 44 minutes. The verdict::

    SIGNOFF OPEN rca (not signed off): 24 passed; open: crossings, slack, clocks, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check has a figure. The run wrote runs/signoff.csv (``--record``), so the record check compared nothing in this
run.

Checks
------

=========== ======= ===================================================================================
Check       Verdict Figure
=========== ======= ===================================================================================
lock        pass    the limits equal the locked copy
size        pass    70,542 cells after synthesis (ceiling 100,000)
structure   pass
bench       pass    throughput 100.00%, worst handshake-to-record latency 19.07 ns
design      pass
coverage    pass    100% of lines and branches
crossings   open    chain 15 ends on a reset synchronizer's first stage (below)
placement   pass    79,612 placed cells
equiv       pass    synthesized against final netlist, scan_en = 0
gatesim     pass    22 of 22 items
lvs         pass    metal and vias traced to the cells' pins (no device extraction for ASAP7)
grid        pass
parasitics  pass    150.8 pF of wire capacitance
electrical  open    3,582 pins over the slew limit at SS, 16 unbuffered ports (below)
corners     pass
slack       open    FULL setup -93.0 ps at SS on 1,111 endpoints, hold -73.0 ps worst (below)
power       pass    115.4 mW, of which 77.0 mW in the SRAM macros (estimate: typical views)
mutants     pass    26 of 30, 19 of 20 control mutants caught
macros      pass
ir          pass    2.99% drop (limit 3%), 20.9 mV
drc         pass    0 violations in the judged rules, on 136 of 676 windows
exceptions  pass
constrained pass
clocks      open    68.1 ps clock-pin slew at TT, one port register 224 ps from the mean (below)
sdc         pass
rtl         pass
routing     pass    835 mm of wire, 1,132,636 vias, no router violation
goals       pass    bench_throughput_pct 100
=========== ======= ===================================================================================

Setup slack by mode and corner, in ps:

====== ======= ======= =======
Mode   SS      TT      FF
====== ======= ======= =======
full   -93.0   +106.9  +160.8
half   +230.3  +328.9  +383.4
shift  +656.1  +703.8  +727.7
====== ======= ======= =======

Hold is negative in every mode and corner, -51.2 to -73.0 ps, because hold was not repaired after the tree in
run ``final-1`` (runs/final-1.rst).

Misses and their causes
-----------------------

- **crossings**: ``stage 1 of 2 (u_reset.u_core_in_trc.stage[0][0]) must feed one flip-flop of its own clock and
  nothing else, and feeds scan_out[15]``. The trace chain, ordered along a space-filling curve, happened to end on the
  first stage of a reset synchronizer. The stitcher now moves the last flop of a chain that is no early synchronizer
  stage to the chain's end (commit 71b3691). On run final-1's placement it kept 20 such stages off the chain ends,
  and chain 15 ended on the last stage of a FIFO pointer synchronizer.
- **electrical, slew**: 3,582 pins over 0.32 ns at SS. The worst 2,002 are test-enable pins, led by the split clock
  gates' SE pins at 1.107 ns on a 169-pin net that the placement estimate put at 151 ps. The rest are data pins at
  0.32 to 0.45 ns on long routed nets. The flow repaired slew only on placement parasitics. It now repairs slew and
  capacitance once more on the global route's parasitics (flow/post_global_route.tcl).
- **electrical, port buffers**: ``16 ports meet logic with no buffer or pad between: pll_a, pll_b, scan_in[0] ...``.
  The flow buffers ports before the chains are stitched and never buffers clock inputs. The scan inputs and both
  PLL clocks now get a buffer beside their pins after stitching.
- **slack, hold**: the worst paths are descriptor inputs into ``u_ingress.s1_desc`` (-51.9 ps at FF) and scan inputs
  (-68.5 ps at SS). The descriptor input register sat behind a 16-register clock gate and was clocked 47 ps after the
  mean core arrival at FF, from which the input delays count. It now keeps its enable as a mux and is clocked from the
  tree's leaves. Hold is now repaired at SS and then FF after the tree.
- **slack, output hold**: ``u_clock.u_sync_b.stage[0][1]`` to ``scan_out[3]``, -49.6 ps in HALF at SS. The mux
  synchronizer flops are clocked from the PLL pins ahead of the tree and end one core chain. The flow constraints now
  hold the scan outputs against the mean core arrival in HALF too, so that the flow pads this output.
- **slack, FULL setup**: -93.0 ps at SS on 1,111 endpoints, worst from a bank buffer head to the SRAM's write data.
  This is the RTL's long paths after a setup repair that worked on the worst endpoint only (runs/place-3.rst). It is
  open.
- **clocks, slew**: 68.1 ps at TT on 76 register clock pins (limit 60 ps), behind ICGx2 gates driving 16 registers.
  Gates of more than 8 registers now take ICGx3 (commit 712f2c2).
- **clocks, port skew**: the same mux synchronizer flop, 224 ps ahead of the mean core arrival in HALF. A glitch-free
  mux needs these flops on the PLL clocks, so the flop is now listed as clocked apart for pin timing
  (``[[timing.offset]]`` in signoff/rca.toml), with its scan output held by the flow as above.

None of these fixes is in run ``final-1``; they go into the next run.

Not judged
----------

- faults: no planted fault is listed in the configuration.
- The DRC deck ran on 136 of the die's 676 windows, which the tool draws, and did not judge 91,039 markers in 16
  rules that stock blocks break too (V4.M5.AUX.2, V7.M8.AUX.2, M1.S.2, LIG.S.4-5 and others).
- Timing through the SRAMs rests on their typical-only views and is an estimate, as are their power and the IR drop.
