Runs
====

Each row is one run of the flow. Slack is at the SS corner with 5% OCV and the constraints' uncertainty. The records
named in the last column give the tool's lines, the diagnosis and the fix.

============== ======= ============== ============== ================ ========== ============== ========== ================= ======================================
Run            Commit  Stage reached  WNS (ps)       TNS (ns)         Hold (ps)  Overflow       DRC        Area              Record
============== ======= ============== ============== ================ ========== ============== ========== ================= ======================================
real-synth-1   8c7b2c6 synthesis      -268 (no wire) -1,088 (no wire) n/a        n/a            n/a        26,538 um2        First synthesis and the pair count
real-place-1   8c7b2c6 detailed place -1,602         -8,183           +11.0      23.6% of tiles n/a        29,836 um2, 55.0% First placement
timing2-v8     9ce3ba8 synthesis      -22 (no wire)  -0.04 (no wire)  n/a        n/a            n/a        70,338 cells      Placement after the timing rounds
flow2-a        5ae8955 global route   -770           -1,932           n/a        0 (GRT)        n/a        52.5%             First clock trees
flow2-c        e7b2338 clock tree     -693 / -357    -802             +11        n/a            n/a        53.1%             Placement after the timing rounds
ci-place-2     6837154 detailed place -556 (pll_a)   -618             +11.5      22% (notch)    n/a        53.4%             Placement after the timing rounds
route-base-1   abddf72 detailed route -155.6         -197.5           -130 (FF)  0 (GRT)        39,530     53.4% placed      First routing of the block
rtl-timing-f3  ac99ef4 detailed place -362.5 (FULL)  -361.7           n/a        n/a            n/a        71,064 cells      Placement after the third timing round
final-1        22b0708 GDS            -85.4 (GRT)    -48.9 (GRT)      -58.5 (FF) 0 (GRT)        0 (router) 57.0% routed      Full pass on the frozen RTL
signoff-1      3036d67 sign-off       -93.0 (SS)     -33.95           -73.0      n/a            0 (deck)   final-1's         First full sign-off run
rtl-timing-b2  1b2d923 detailed place -350.7 (FULL)  -161.8           n/a        n/a            n/a        70,364 cells      Placement after the fourth timing round
eco-1          88dbb0d ECO, unrouted  -93.0 (SS)     -33.68           +10.0 (SS) n/a            n/a        +2,225 cells      First ECO on the routed database
final-2        71b3691 GDS            -153.9 (SS)    -112.3 (SS)      -31.9      0 (GRT)        0 (router) 57.6% routed      Second full pass, with the sign-off fixes
final-3        3aca405 hold at SS     -88.5 (tree)   -61.0 (tree)     +2.4 (SS)  n/a            n/a        n/a               Second full pass, with the sign-off fixes
final-4        87cee39 GDS            -106.5 (SS)    -21.7 (SS)       -54.9 (FF) 0 (GRT)        0 (deck)   88,866 cells      Third full pass, make signoff from a clean clone
ci-place-5     7027655 detailed place +13.7 (FULL)   0 (FULL)         n/a        n/a            n/a        53.9%             Placement with setup repair
final-5        7027655 GDS            -138.9 (SS)    -6.85 (SS)       -30.4 (FF) 0 (GRT)        0 (deck)   16,936 um2 cells  Fourth full pass, with the placement repair
final-6        f804d7e GDS            -98.1 (SS)     -6.41 (SS)       -24.1 (FF) 0 (GRT)        0 (deck)   n/a               Fifth full pass, clock nets on M5 to M7
bench-close-1  c908f8f bench, mutants n/a            n/a              n/a        n/a            n/a        n/a               Bench closure: FIFO latency and the read pool
rtl-closure-1  trial   detailed place +13.4 (FULL)   0 (FULL)         n/a        n/a            n/a        55.3%             RTL closure round after run final-6
flow-place-1   28d9541 detailed place -8.2 (FULL)    -0.03 (FULL)     n/a        n/a            n/a        53.9%             Flow constraints and setup repair on routed parasitics
tree-closure-1 917d701 clock tree     -42.3 (SS)     -0.78 (SS)       +13.5 (FF) n/a            n/a        3,544 hold buf.   Core clock tree from the floorplan
rate-change-1  0ef1575 sim and STA    final-6's      final-6's        final-6's  n/a            n/a        final-6's         Rate change on the routed database of final-6
handoff-2      a7d5be3 hand-off views final-6's      final-6's        final-6's  n/a            n/a        final-6's         Hand-off views of final-6
eco-2          4aa5199 ECO, unrouted  +4.2 (flow)    0 (flow)         +5.0 (FF)  n/a            DRT-1231   +1,428 cells      ECO on the routed database of run final-6
final-7        304396a detailed route +11.0 (GRT)    0 (GRT)          +11.8 (FF) 0 (GRT)        0 (router) 53.6% placed      Sixth full pass, the tree from the floorplan
eco-3          aedf86d sign-off       -69.6 (SS)     -0.42 (SS)       -22.3 (FF) n/a            0 (router) 93,263 inst.      ECO and sign-off on the routed database of run final-7
tree-closure-2 trial   global route   -15.1 (GRT)    -0.04 (GRT)      +13.1 (SS) n/a            n/a        +63 clock cells   Core tree corrected on final-7's global route
final-8        c0f066b global route   +10.6 (GRT)    0 (GRT)          +14.5 (FF) 0 (GRT)        n/a        +925 hold buf.    Seventh full pass, tree corrected on the global route
ir-grid-1      03cd077 placement      n/a            n/a              n/a        n/a            n/a        n/a               Supply mesh pitch against the static drop
final-9        e3295ef sign-off       -2.4 (SS)      -0.002 (SS)      -19.2 (FF) 0 (GRT)        0 (router) 93,496 inst.      Eighth full pass, from an empty build folder
eco2 (final-9) 7462303 sign-off       -17.4 (SS)     -0.036 (SS)      +1.0 (FF)  n/a            0 (router) 93,833 inst.      Eighth full pass, from an empty build folder
sdc-tree-1     3cae98c tree, STA      n/a            n/a              n/a        n/a            n/a        n/a               Flow constraints against the modes after the tree
rate-change-2  3955b1a sim and STA    eco2's         eco2's           eco2's     n/a            n/a        eco2's            Rate change on the routed database of eco2
final-10       f1b7f89 sign-off       -39.5 (SS)     -0.064 (SS)      -3.2 (FF)  0 (GRT)        0 (router) 94,021 inst.      Ninth full pass: the release run
eco2 (fin-10)  83d2efc sign-off       -33.8 (SS)     -0.034 (SS)      +6.2 (FF)  n/a            0 (router) 94,083 inst.      Ninth full pass: the release run
eco3 (fin-10)  68b4592 sign-off       +11.2 (SS)     0 (SS)           +6.2 (FF)  n/a            0 (router) 94,083 inst.      Ninth full pass: the release run
final-11       43241f5 sign-off       +14.1 (SS)     0 (SS)           +5.6 (FF)  n/a            0 (router) 94,078 inst.      Release run on a kept build folder
reset-edge-1   f7c0fdb bench          n/a            n/a              n/a        n/a            n/a        n/a               Reset edge 1: descriptor handshakes at the fall of core_rst_n
final-12       613da28 sign-off       -12.8 (SS)     -0.088 (SS)      -1.7 (FF)  0 (GRT)        5 (deck)   53.6% placed      Tenth full pass: the core reset change
final-13       3dd8fed sign-off       +14.9 (SS)     0 (SS)           -11.6 (FF) n/a            0 (deck)   93,984 inst.      Eleventh full pass: the ECO of the core reset change
final-14       39d50cb sign-off       +8.1 (SS)      0 (SS)           +5.1 (FF)  n/a            0 (deck)   94,011 inst.      Twelfth full pass: a third ECO pass and the sign-off of the core reset change
============== ======= ============== ============== ================ ========== ============== ========== ================= ======================================
