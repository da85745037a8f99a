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
seed 1, the committed seed, placed them in the release 1.3 run at commit
e634187. The columns and rows hold the middle 90% of the unit's logic cells,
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
     - 5 to 42
     - 3 to 47
     - 22, 21
   * - scheduler 1
     - 7,875
     - 305
     - 21
     - 8,611
     - 5,049
     - 9
     - 3 to 43
     - 59 to 92
     - 22, 78
   * - scheduler 2
     - 7,874
     - 305
     - 21
     - 8,610
     - 5,049
     - 9
     - 89 to 123
     - 3 to 45
     - 104, 22
   * - scheduler 3
     - 7,897
     - 305
     - 21
     - 8,633
     - 5,049
     - 9
     - 71 to 121
     - 55 to 92
     - 100, 77
   * - cell readers
     - 3,848
     - 27
     - 0
     - 3,902
     - 2,834
     - 0
     - 36 to 88
     - 51 to 91
     - 56, 72
   * - cell buffer manager
     - 6,766
     - 1,012
     - 0
     - 8,790
     - 2,333
     - 78
     - 34 to 82
     - 26 to 76
     - 61, 49
   * - segmenters
     - 3,828
     - 36
     - 0
     - 3,900
     - 4,986
     - 0
     - 32 to 79
     - 8 to 73
     - 58, 39
   * - core registers, statistics and commit
     - 1,117
     - 40
     - 0
     - 1,197
     - 729
     - 0
     - 44 to 83
     - 8 to 64
     - 65, 37
   * - RGMII port 0, MACs and ingress FIFO
     - 464
     - 72
     - 0
     - 608
     - 566
     - 2
     - 51 to 65
     - 2 to 21
     - 56, 12
   * - RGMII port 1, MACs and ingress FIFO
     - 466
     - 72
     - 0
     - 610
     - 566
     - 2
     - 41 to 53
     - 2 to 23
     - 48, 13
   * - RGMII port 2, MACs and ingress FIFO
     - 469
     - 72
     - 0
     - 613
     - 566
     - 2
     - 72 to 83
     - 2 to 24
     - 79, 13
   * - RGMII port 3, MACs and ingress FIFO
     - 467
     - 72
     - 0
     - 611
     - 566
     - 2
     - 80 to 90
     - 3 to 26
     - 86, 15
   * - link 0, transmitter, transmit FIFO and credit receiver
     - 621
     - 38
     - 0
     - 697
     - 702
     - 2
     - 2 to 28
     - 18 to 53
     - 9, 35
   * - link 1, transmitter, transmit FIFO and credit receiver
     - 617
     - 38
     - 0
     - 693
     - 702
     - 2
     - 2 to 34
     - 39 to 61
     - 9, 50
   * - link 2, transmitter, transmit FIFO and credit receiver
     - 633
     - 38
     - 0
     - 709
     - 701
     - 2
     - 95 to 124
     - 25 to 50
     - 114, 38
   * - link 3, transmitter, transmit FIFO and credit receiver
     - 627
     - 38
     - 0
     - 703
     - 701
     - 2
     - 95 to 124
     - 40 to 55
     - 116, 47
   * - trace capture and trace FIFO
     - 574
     - 45
     - 0
     - 664
     - 458
     - 8
     - 26 to 108
     - 56 to 92
     - 88, 74
   * - trace store and SDRAM controller
     - 505
     - 66
     - 8
     - 685
     - 564
     - 0
     - 68 to 121
     - 72 to 92
     - 94, 79
   * - trace read crossing
     - 141
     - 39
     - 0
     - 219
     - 254
     - 1
     - 92 to 124
     - 75 to 83
     - 119, 78
   * - USB bridge
     - 518
     - 19
     - 0
     - 556
     - 391
     - 0
     - 82 to 124
     - 61 to 79
     - 110, 70
   * - MDIO block, its divider and register crossing
     - 174
     - 20
     - 0
     - 214
     - 260
     - 0
     - 73 to 95
     - 56 to 73
     - 85, 64
   * - PAUSE crossing
     - 5
     - 0
     - 0
     - 5
     - 75
     - 0
     - 54 to 78
     - 2 to 8
     - 66, 6
   * - register crossings and chip glue
     - 637
     - 8
     - 0
     - 653
     - 282
     - 0
     - 29 to 99
     - 49 to 67
     - 70, 56
   * - resets and clocks
     - 198
     - 20
     - 0
     - 238
     - 246
     - 0
     - 20 to 113
     - 11 to 83
     - 80, 49
   * - top-level nets
     - 0
     - 20
     - 0
     - 40
     - 113
     - 0
     - 6 to 122
     - 11 to 78
     - 67, 45
   * - total
     - 54,211
     - 3,012
     - 92
     - 60,787
     - 38,791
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
follows the names rather than the modules. The RGMII rows hold the receive and
transmit MACs of the port. The PAUSE logic of the core is counted with the core
registers, and only the crossing's held words are on their own row.

The LUT4, CCU2C, ``TRELLIS_DPR16X4``, flip-flop and DP16KD totals match the
synthesis statistics, and the 60,787 LUT4 sites match nextpnr's count before
packing. nextpnr packs them into 62,429 of the 83,640 LUT4 sites (74%, of
which 6,024 are the carry LUT4 of the netlist and 368 distributed RAM, beside
92 write slices), 38,639 flip-flops (46%), 139 of the 208 DP16KD and 151 of
the 365 I/O sites. The packed count is 1,642 above the count before packing
because the packer adds 1,640 carry LUT4 to the carry chains (the placement
dump holds 7,664 in all) and two constant drivers. The other 152 flip-flops of
the netlist are packed into the I/O cells of the SDRAM, MDIO and USB bridge
pins.

.. figure:: ../runs/release-1.3-placement.png

   Seed 1 of the release 1.3 run at commit e634187, placed. Each tile is
   coloured by the unit with most cells in it (schedulers red, orange, magenta
   and violet, segmenters green, cell banks blue, readers light blue, RGMII
   MACs light green, links yellow, trace, MDIO and bridge grey). The picture is
   generated by ``scripts/placement_map.py`` from the placement dump and is
   not drawn by hand.

The four schedulers take the corners, and the datapath (segmenters, cell banks
and readers) runs down the middle between them, as the block RAM plan intends.
Links 0 and 1 lie on the left edge in rows 18 to 61, and links 2 and 3 on the
right edge in rows 25 to 55, each pair between the two schedulers of its side
and no more than 34 columns in from its edge. The segmenters lie in the upper
part of the middle band, with the cell buffer manager and the readers below
them. The RGMII MACs sit on the top edge, ports 0 and 2 under their pads and
ports 1 and 3 next to their ingress FIFOs, which lie a few columns nearer the
middle than their pads. The trace store and the trace read crossing lie at the
lower right beside the SDRAM pins. The USB bridge lies along the right edge
from row 61 to 79, just below its pins (column 126, rows 47 to 62). The MDIO
block sits above and to the left of the bridge, with its centre 72 columns and
64 rows from its pins at the top left (column 13, row 0). The arcs between its
flip-flops and the I/O cells of MDC and MDIO are bare arcs of ``core_clk``,
which nextpnr times and ``make io-paths`` bounds (I/O timing, section Paths
between fabric and the I/O cells). The arc of the MDIO release to its pad is in
the MDIO write budget (I/O timing, section MDIO). ``scripts/io_paths.py`` run
on this seed passed, with a least MDIO margin of 12.66 ns for setup and 2.47 ns
for hold in the 20 ns period. To draw the picture again,
``python3 scripts/placement_map.py SEED_DIR/placement.txt
runs/release-1.3-placement.png`` is run on the seed's folder. The picture of
the release 1.2 run, ``runs/release-1.2-placement.png``, stays with that run's
record.
