.. ==========================================================================
.. r00_synthesis.rst -- first full-size synthesis and cell count
.. ==========================================================================

r00: first full-size synthesis
==============================

The complete RTL of commit ce94eda was synthesized with the project's
OpenROAD-flow-scripts configuration (``make synth``, flat, ABC area script,
slow corner library). The count is compared with the planned size of about
30,000 standard cells and with the locked ceiling of 60,000.

The figures of ``synth_stat.txt`` are given in the following table.

=================================  ============  ==================
Item                               Count         Area (um2)
=================================  ============  ==================
all instances                      53,716        2,612,097
pads                               64            921,600
SRAMs                              10            about 869,000
standard cells                     53,642        about 821,500
buffers and ties from mapping      11,617
logic cells (no buffers, ties)     42,025
flip-flops                         8,739
clock gates                        34
=================================  ============  ==================

The logic count is 1.4 times the planned size. Unit synthesis of the same
RTL puts about 21,000 cells in the gain solver (planned about 5,000),
10,490 in the correlator array (planned about 13,000) and 1,245 in the
long accumulator. The excess lies in the solver's register arrays, its
frame header registers and the soft reset on every datapath register, not
in the array.

NCELL stays at 22. The array is below its estimate, and NCELL = 17 would
save only the cells of five product units (the pre-accumulators and
shadows belong to the 66 baselines), while it needs a 30 ns sample clock
and new locked limits. The standard-cell area of about 821,500 um2
replaces the 560,000 um2 of the first estimate in the floorplan, so the
core at 56% grows from about 1,600 um to about 1,740 um square.

Not checked in this run: timing (see the placement runs), and the count
after scan insertion and repair.
