First synthesis and the pair count
==================================

Run ``real-synth-1``: the first synthesis of the whole RTL (commits fba5827 to 8c7b2c6) with ``NUM_QP`` = 32, by the
flow's own script (LVT, RVT and SLVT, ``-noabc`` coarse mapping, clock gates inferred, no DFFHQx4).

::

    87845 2.62E+04 cells
    Chip area for module '\rca': 26159.409220
    25651 7.48E+03   DFFHQNx1_ASAP7_75t_L
      654  171.636   ICGx1_ASAP7_75t_L

The cell count after the flow's buffer insertion was 91,467, with 14,366 um2 of logic beside 12,172 um2 of macros. The
plan's estimate was 50,000 cells and 7,000 um2. Nearly all of the flops are storage that the specification sizes: the
pair contexts and the shared pool of read entries (about 14,800 flops in ``rca_qp``), the four 12-entry bank write
buffers (about 6,400), and the pipeline registers.

The pair count moves size most, and the statement of work accepts 16 to 32 pairs. We set ``NUM_QP`` = 16, the value
nearest the planned 50,000 cells, and kept every other size, because each one is set by a rate or an ordering rule
(the write buffers by full-rate posts, the read pool by the depth of outstanding reads). With 16 pairs the slot is
``{pair, cid[5:0]}``, so one pair can hold 64 commands without an alias.

The outline was opened from 220 um to 270 um for the first placements, so that cells, taps and macros stay near 53% of
the L with the measured area. It is fixed again at RTL freeze from the measured area.

A wireless timing run on this netlist (OpenSTA, SS libraries, 5% derate, the FULL constraints) read:

::

    wns max -267.84
    tns max -1088024.75
      -267.8 u_update.s9
      -253.3 u_table.g_bank
      -186.8 u_qp.queue_head

The worst path is a 24-bit ripple carry in the seen-bytes add of stage 8 (eight MAJ cells in a row), then the bank
write-buffer read-out and the read-response head update of stage 6. These are RTL and adder-mapping fixes, and they
are being made before the next placement.
