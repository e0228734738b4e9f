Trial synthesis: cell count by lane count
=========================================

The RTL at commit 06b7d8a was synthesized for LANES = 2, 3 and 4 with the project's synthesis script (``make cell-count``). Logic cells leave out buffers and tie cells, and the cell area is that of the standard cells after every flop is mapped to a scan flop, without the tie cells.

.. code-block:: text

   LANES logic cells  flops clock gates buffers   ties macros cell area um2 tie area um2 macro area um2 synthesis s
   2           40118   5898         162       5   7457      9        684477        54120         659980          76
   3           47431   6562         173       5   8122      9        789071        58946         659980          77
   4           44355   6067         166       5   7628      9        735619        55361         659980          78

No lane count comes near the planned 32,000 cells. LANES = 2 is the nearest, at 40,118 logic cells, and it is the one the design uses. It also meets the required 40 cycles a cell exactly (the workload run prints ``FIGURE cycles_per_cell 40.00``), so a larger lane count would only add area.

LANES = 3 is larger than LANES = 4. With three lanes every lane touches all four polynomials and keeps four partial sums, the partial sums need a cross-lane add, and the term store needs three read ports. With two and four lanes each lane owns whole polynomials.

Most of the excess over the estimate lies outside the lanes. The 1,920-flop coefficient file with its read muxes, the normalizer with its 20-term double-buffered store, the two dividers and the strip manager's capture and window registers come to about 5,900 flops, and every flop is a scan flop of 49 to 64 um2. The tie cells (one a flop for the scan enable and data until the chains are stitched) will go when stitching rewires them.
