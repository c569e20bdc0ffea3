Runs
====

Each row is one run of the flow. Slack is at the SS corner with 5% OCV and the constraints' uncertainty. The records
named in the last column give the tool's lines, the diagnosis and the fix.

=============== ======== =============== ============== ================ ========= ============== ===== ================= ==============================
Run             Commit   Stage reached   WNS (ps)       TNS (ns)         Hold (ps) Overflow       DRC   Area              Record
=============== ======== =============== ============== ================ ========= ============== ===== ================= ==============================
real-synth-1    8c7b2c6  synthesis       -268 (no wire) -1,088 (no wire) n/a       n/a            n/a   26,538 um2        First synthesis and the pair count
real-place-1    8c7b2c6  detailed place  -1,602         -8,183           +11.0     23.6% of tiles n/a   29,836 um2, 55.0% First placement
=============== ======== =============== ============== ================ ========= ============== ===== ================= ==============================
