Floorplan
=========

The LFE5U-85F has a grid of 127 by 96 tiles. The I/O banks lie along the
edges (the pin and bank plan gives their use), and the block RAM sites lie in
four rows at y 22, 46, 70 and 82, with 52 sites each from column 4 to 120.
The floorplan fixes the pins and every block RAM. The logic is placed by
nextpnr's static placer, timing-driven, around those RAMs, and no region
constrains it.

Block RAM plan
--------------

Every block RAM is fixed by ``constraints/fpga_top_rams.txt`` before
placement. Each line of the file names a unit by its instance path, a block
RAM row and a first column. ``scripts/place_rams.py``, which ``scripts/pnr.sh``
gives nextpnr as its pre-place script, sorts the DP16KD cells of each unit by
name (numbers in numeric order) and gives them the free sites of the row from
the first column on, in column order. The script stops the run if a unit has
no DP16KD in the netlist, if its row has too few free sites from the first
column, or if a site would be used twice, so a renamed unit or a grown memory
is found before placement.

.. list-table::
   :header-rows: 1

   * - RAMs
     - Sites
     - Reason
   * - transmit FIFO of each link
     - the outermost two sites of row 22 (links 0 and 2) or row 46 (links 1
       and 3) on the link's edge
     - read at 150 MHz, next to the link's pads and transmitter
   * - ingress FIFOs
     - row 22 under the RGMII pads
     - beside their receive clock domain
   * - schedulers 0 and 2, 1 and 3
     - rows 22 and 70, the left and right sides
     - one scheduler in each quarter of the die, beside its links
   * - cell banks
     - rows 46, 70 and 82, columns 35 to 89, in word order (banks 0 to 2
       from left to right, 3 to 5 from right to left, 6 to 8 from left to
       right)
     - a band through the middle of the die for the datapath, with each
       word's bank next to the next word's, because the readers shift their
       words from one to the next
   * - free list, ``link_in``, ``link_out``
     - row 22, columns 35 to 51
     - next to the segmenters
   * - trace FIFO and trace read crossing
     - row 82 on the right
     - next to the SDRAM

When the placer chose the sites itself, it filled the upper rows completely
and spread each cell bank across the die. With the cell banks packed into the
middle of rows 46 and 70, the segmenters, banks and readers were squeezed
between the four schedulers and the router could not clear the wires there.

Units on the die
----------------

The table gives the cells of each unit in the synthesized netlist and where
seed 1, the committed seed, placed them in the release 1.4 run at commit
bc7078e. The columns and rows hold the middle 90% of the unit's logic cells,
flip-flops and block RAMs, and the centre is their mean position. A CCU2C is
one carry cell of two LUT4, and a ``TRELLIS_DPR16X4`` takes six LUT4 sites.
The LUT4 sites count both.

.. list-table::
   :header-rows: 1

   * - Unit
     - LUT4
     - CCU2C
     - TRELLIS_DPR16X4
     - LUT4 sites
     - Flip-flops
     - DP16KD
     - Columns
     - Rows
     - Centre
   * - scheduler 0
     - 7,890
     - 305
     - 21
     - 8,626
     - 5,049
     - 9
     - 5 to 39
     - 3 to 49
     - 21, 22
   * - scheduler 1
     - 7,875
     - 305
     - 21
     - 8,611
     - 5,049
     - 9
     - 3 to 42
     - 57 to 92
     - 22, 77
   * - scheduler 2
     - 7,874
     - 305
     - 21
     - 8,610
     - 5,049
     - 9
     - 90 to 123
     - 3 to 47
     - 105, 23
   * - scheduler 3
     - 7,897
     - 305
     - 21
     - 8,633
     - 5,049
     - 9
     - 70 to 120
     - 55 to 93
     - 99, 77
   * - cell readers
     - 2,168
     - 12
     - 0
     - 2,192
     - 2,837
     - 0
     - 35 to 91
     - 50 to 91
     - 55, 69
   * - cell buffer manager
     - 9,253
     - 893
     - 0
     - 11,039
     - 2,817
     - 78
     - 36 to 81
     - 17 to 86
     - 61, 49
   * - segmenters
     - 3,613
     - 36
     - 0
     - 3,685
     - 4,773
     - 0
     - 32 to 79
     - 6 to 74
     - 58, 38
   * - core registers, statistics and commit
     - 486
     - 168
     - 0
     - 822
     - 462
     - 0
     - 45 to 83
     - 11 to 68
     - 65, 44
   * - RGMII port 0, MACs and ingress FIFO
     - 465
     - 72
     - 0
     - 609
     - 566
     - 2
     - 52 to 61
     - 2 to 21
     - 56, 12
   * - RGMII port 1, MACs and ingress FIFO
     - 465
     - 72
     - 0
     - 609
     - 566
     - 2
     - 42 to 52
     - 3 to 20
     - 47, 10
   * - RGMII port 2, MACs and ingress FIFO
     - 465
     - 72
     - 0
     - 609
     - 566
     - 2
     - 76 to 86
     - 2 to 24
     - 81, 14
   * - RGMII port 3, MACs and ingress FIFO
     - 466
     - 72
     - 0
     - 610
     - 566
     - 2
     - 82 to 91
     - 3 to 28
     - 87, 16
   * - link 0, transmitter, transmit FIFO and credit receiver
     - 628
     - 38
     - 0
     - 704
     - 703
     - 2
     - 2 to 31
     - 21 to 54
     - 10, 36
   * - link 1, transmitter, transmit FIFO and credit receiver
     - 620
     - 38
     - 0
     - 696
     - 703
     - 2
     - 2 to 37
     - 39 to 61
     - 10, 50
   * - link 2, transmitter, transmit FIFO and credit receiver
     - 620
     - 38
     - 0
     - 696
     - 702
     - 2
     - 94 to 124
     - 25 to 50
     - 114, 39
   * - link 3, transmitter, transmit FIFO and credit receiver
     - 618
     - 38
     - 0
     - 694
     - 702
     - 2
     - 95 to 124
     - 40 to 55
     - 116, 48
   * - trace capture and trace FIFO
     - 551
     - 45
     - 0
     - 641
     - 447
     - 8
     - 27 to 106
     - 57 to 92
     - 87, 75
   * - trace store and SDRAM controller
     - 505
     - 66
     - 8
     - 685
     - 564
     - 0
     - 67 to 123
     - 72 to 93
     - 97, 79
   * - trace read crossing
     - 141
     - 39
     - 0
     - 219
     - 254
     - 1
     - 116 to 124
     - 75 to 89
     - 120, 83
   * - USB bridge
     - 541
     - 19
     - 0
     - 579
     - 398
     - 0
     - 81 to 124
     - 62 to 80
     - 111, 70
   * - MDIO block, its divider and register crossing
     - 167
     - 20
     - 0
     - 207
     - 259
     - 0
     - 81 to 97
     - 57 to 68
     - 86, 63
   * - PAUSE crossing
     - 5
     - 0
     - 0
     - 5
     - 75
     - 0
     - 51 to 80
     - 5 to 8
     - 66, 7
   * - register crossings and chip glue
     - 637
     - 8
     - 0
     - 653
     - 280
     - 0
     - 35 to 97
     - 50 to 67
     - 70, 56
   * - resets and clocks
     - 201
     - 20
     - 0
     - 241
     - 246
     - 0
     - 22 to 115
     - 21 to 75
     - 84, 49
   * - top-level nets
     - 0
     - 20
     - 0
     - 40
     - 113
     - 0
     - 5 to 122
     - 8 to 81
     - 67, 46
   * - total
     - 54,151
     - 3,006
     - 92
     - 60,715
     - 38,795
     - 139
     - -
     - -
     - -

``scripts/unit_report.py`` prints the table from the netlist
(``fpga_top.json``) and the placement dump that ``scripts/dump_placement.py``
writes before routing. Without the dump it prints the cell counts alone, and it
also counts each unit's ``TRELLIS_DPR16X4`` and the LUT4 sites that the unit
takes. It stops on a cell type that it cannot count. The schedulers, link
transmitters, crossing FIFOs, trace store, trace read crossing and the port
selects of the nine cell banks (``buffer_bank_port``, 72 LUT4 each) are modules
of their own after synthesis, and their counts are exact. The bank port selects
are counted in the cell buffer manager row, and the pointer decode and class
priority copies kept inside each scheduler are counted in its row. The rest of
the design is flattened, and its cells are sorted by the instance path at the
front of their names. Yosys and abc name a LUT or flip-flop after the net it
drives, so logic fed by a unit can carry that unit's name, and the split
between the cell buffer manager, the readers and the segmenters in particular
follows the names rather than the modules. A netlist that differs by a few
dozen LUT4 in the flattened part can move thousands of LUT4 between the rows
of the readers, the cell buffer manager and the core registers, because
synthesis names the cells differently. The RGMII rows hold
the receive and transmit MACs of the port. The PAUSE logic of the core is
counted with the core registers, and only the crossing's held words are on
their own row.

The LUT4, CCU2C, ``TRELLIS_DPR16X4``, flip-flop and DP16KD totals match the
synthesis statistics, and the 60,715 LUT4 sites match nextpnr's count before
packing. nextpnr packs them into 62,349 of the 83,640 LUT4 sites (74%, of
which 6,012 are the carry LUT4 of the netlist and 368 distributed RAM, beside
92 write slices), 38,643 flip-flops (46%), 139 of the 208 DP16KD, 151 of the
365 I/O sites and all 4 PLLs. The packed count is 1,634 above the count before
packing because the packer adds 1,632 carry LUT4 to the carry chains (the
placement dump holds 7,644 in all) and two constant drivers. The other 152
flip-flops of the netlist are packed into the I/O cells of the SDRAM, MDIO and
USB bridge pins.

.. figure:: ../runs/release-1.4-placement.png

   Seed 1 of the release 1.4 run at commit bc7078e, placed. Each tile is
   coloured by the unit with most cells in it (schedulers red, orange, magenta
   and violet, segmenters green, cell banks blue, readers light blue, RGMII
   MACs light green, links yellow, trace, MDIO and bridge grey). The picture is
   generated by ``scripts/placement_map.py`` from the placement dump and is
   not drawn by hand.

The four schedulers take the corners, and the datapath (segmenters, cell banks
and readers) runs down the middle between them, as the block RAM plan intends.
Links 0 and 1 lie on the left edge in rows 21 to 61, and links 2 and 3 on the
right edge in rows 25 to 55, each pair between the two schedulers of its side
and no more than 37 columns in from its edge. The segmenters lie in the upper
part of the middle band, with the cell buffer manager and the readers below
them. The RGMII MACs sit on the top edge, ports 0 and 2 under their pads and
ports 1 and 3 next to their ingress FIFOs, which lie a few columns nearer the
middle than their pads. The trace store and the trace read crossing lie at the
lower right beside the SDRAM pins. The USB bridge lies along the right edge
from row 62 to 80, just below its pins (column 126, rows 47 to 62). The MDIO
block sits above and to the left of the bridge, with its centre 73 columns and
63 rows from its pins at the top left (column 13, row 0). The arcs between its
flip-flops and the I/O cells of MDC and MDIO are bare arcs of ``core_clk``,
which nextpnr times and ``make io-paths`` bounds (I/O timing, section Paths
between fabric and the I/O cells). The arc of the MDIO release to its pad is in
the MDIO write budget (I/O timing, section MDIO). ``scripts/io_paths.py`` run
on this seed passed, with a least MDIO margin of 13.05 ns for setup and 2.56 ns
for hold in the 20 ns period. To draw the picture again,
``python3 scripts/placement_map.py SEED_DIR/placement.txt
runs/release-1.4-placement.png`` is run on the seed's folder. The pictures of
earlier releases, such as ``runs/release-1.3-placement.png``, stay in
``runs/`` beside those releases' records.
