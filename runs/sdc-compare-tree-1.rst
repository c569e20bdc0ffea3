Flow constraints against the modes after the tree
=================================================

``make sdc-compare`` had compared setup slack on the placed database only. The constraints that the flow reads after
the tree (generated clocks at the two roots, the shift-mode bound between the core and trace registers, hold on every
path) were never compared with the modes, and the hold check that the shift-mode bound took off the record FIFO's SRAM
write pins went unseen until run ``final-9``'s sign-off. The comparison now writes hold slack as well once the tree is
built, and ``make sdc-compare-tree`` runs it on the tree stage's database with the placement's written SDC read first.

We ran it on run ``final-9``'s tree database (``base/4_cts.odb``, placement parasitics at SS) with the flow constraints
of commit 74d1581, and once more with the flow constraints from before commit 7462303, as a bad input. The mode
tables are the same in both.

Results
-------

========== ========= =================== =============================== ===============================
Mode       Check     Endpoints timed     Looser in the flow, 74d1581     Looser in the flow, before
                                                                         7462303
========== ========= =================== =============================== ===============================
FULL       setup     52,719              320                             579
FULL       hold      52,698              296                             578
HALF       setup     52,719              19                              19
HALF       hold      52,697              294                             576
SHIFT      setup     8,695               0                               0
SHIFT      hold      8,677               42                              197
========== ========= =================== =============================== ===============================

Both fail. On the old constraints the comparison lists the FIFO SRAMs' write pins as untimed for hold in every mode::

    u_fifo.g_slice[3].u_ram.u_macro/wdata_in[61] hold: full 46.8 ps (pll_a), flow untimed
    u_fifo.g_slice[3].u_ram.u_macro/wen_in hold: shift 269.2 ps (scan_clk), flow untimed

With commit 7462303 those endpoints are timed, and what is left falls into three groups.

- Port paths, up to 12 ps. Every descriptor input (256 data bits, valid), ``desc_tready``, the scan ports and the
  egress skid flops on the trace side read up to 12 ps more slack (11 ps on the descriptor inputs), for setup and hold alike, under the flow constraints.
  The full path reports of ``desc_tdata[250]`` on the same database give the cause. Under the flow constraints the
  input delay is taken from the mean-arrival pin of ``core_full``, the generated clock at the root, and the timer
  credits 13.03 ps of clock reconvergence pessimism between that pin's clock path and the capture flop's. Under the
  FULL constraints the same delay is taken from the same kind of pin on ``pll_a``, and the credit is 0.00 ps::

      flow:  13.03 1145.82   clock reconvergence pessimism     222.64   slack (MET)
      full:   0.00 1133.62   clock reconvergence pessimism     211.27   slack (MET)

  This is the gap that run ``final-9``'s one setup miss showed (``desc_tdata[250]``, +11.1 ps in the ECO's view and
  -2.4 ps in sign-off). The ECO's setup margin of 20 ps (commit 7462303) covers it.
- The mux synchronizer's scan input (``u_clock.u_sync_a.stage[0][0]/SI``), setup 306 ps looser: the flow bounds the
  core-to-pll_a crossing at 800 ps without clock latency, where FULL times it as a pll_a path (12.2 ps at placement
  parasitics).
- HALF setup on the trace side (19 endpoints, 9 ps) and SHIFT hold on the descriptor inputs (0 to 12 ps), both port
  paths of the same kind.

Not done
--------

- The flow constraints were not changed. Taking the credit out of the port paths (for example by widening the flow's
  port delays by the worst credit on the trunk) changes every stage of the flow, so it was left for a later pass and
  is listed among the weaknesses in the README.
- The comparison times one corner (SS) with placement parasitics. Hold at FF and the routed extraction were not
  compared.

Commands
--------

::

    make sdc-compare SDC_COMPARE_ODB=<final-9>/base/4_cts.odb SDC_COMPARE_TREE=1 \
      SDC_COMPARE_FIRST=<final-9>/base/3_place.sdc SDC_COMPARE_DIR=build/sdc-compare-tree
    # the same flow session with constraints/rca_flow.sdc of commit 7462303^, then
    python3 scripts/sdc_compare.py --flow flow_old.tsv full=full.tsv half=half.tsv shift=shift.tsv
