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
seed 1, the committed seed, placed them in the release run at commit 2ec3a44
(Release 1.1 run record). The columns and rows hold the middle 90% of the unit's
logic cells, flip-flops and block RAMs, and the centre is their mean position.
A CCU2C is one carry cell of two LUT4, and a ``TRELLIS_DPR16X4`` takes six LUT4
sites. The LUT4 sites count both.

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
     - 7,646
     - 313
     - 21
     - 8,398
     - 4,851
     - 9
     - 4 to 39
     - 3 to 49
     - 21, 22
   * - scheduler 1
     - 7,625
     - 313
     - 21
     - 8,377
     - 4,851
     - 9
     - 3 to 42
     - 59 to 92
     - 22, 77
   * - scheduler 2
     - 7,645
     - 313
     - 21
     - 8,397
     - 4,851
     - 9
     - 88 to 122
     - 3 to 48
     - 105, 22
   * - scheduler 3
     - 7,619
     - 313
     - 21
     - 8,371
     - 4,851
     - 9
     - 70 to 119
     - 56 to 93
     - 98, 78
   * - cell readers
     - 3,219
     - 24
     - 0
     - 3,267
     - 2,824
     - 0
     - 38 to 85
     - 52 to 91
     - 54, 73
   * - cell buffer manager
     - 6,314
     - 411
     - 0
     - 7,136
     - 1,585
     - 78
     - 38 to 86
     - 16 to 77
     - 64, 43
   * - segmenters
     - 3,588
     - 60
     - 0
     - 3,708
     - 4,885
     - 0
     - 35 to 78
     - 11 to 74
     - 59, 38
   * - core registers, statistics and commit
     - 623
     - 40
     - 0
     - 703
     - 645
     - 0
     - 44 to 82
     - 9 to 57
     - 63, 32
   * - RGMII port 0, MACs and ingress FIFO
     - 459
     - 72
     - 0
     - 603
     - 554
     - 2
     - 51 to 61
     - 2 to 20
     - 55, 10
   * - RGMII port 1, MACs and ingress FIFO
     - 462
     - 72
     - 0
     - 606
     - 554
     - 2
     - 42 to 51
     - 2 to 21
     - 47, 12
   * - RGMII port 2, MACs and ingress FIFO
     - 461
     - 72
     - 0
     - 605
     - 554
     - 2
     - 70 to 83
     - 2 to 24
     - 79, 14
   * - RGMII port 3, MACs and ingress FIFO
     - 463
     - 72
     - 0
     - 607
     - 554
     - 2
     - 80 to 93
     - 3 to 30
     - 87, 19
   * - link 0, transmitter, transmit FIFO and credit receiver
     - 622
     - 54
     - 0
     - 730
     - 699
     - 2
     - 2 to 34
     - 24 to 55
     - 11, 38
   * - link 1, transmitter, transmit FIFO and credit receiver
     - 726
     - 54
     - 0
     - 834
     - 814
     - 2
     - 2 to 73
     - 40 to 64
     - 20, 51
   * - link 2, transmitter, transmit FIFO and credit receiver
     - 1,499
     - 522
     - 0
     - 2,543
     - 1,261
     - 2
     - 35 to 123
     - 28 to 66
     - 78, 48
   * - link 3, transmitter, transmit FIFO and credit receiver
     - 804
     - 102
     - 0
     - 1,008
     - 961
     - 2
     - 65 to 124
     - 39 to 64
     - 103, 51
   * - trace capture and trace FIFO
     - 554
     - 45
     - 0
     - 644
     - 439
     - 8
     - 27 to 124
     - 54 to 92
     - 95, 75
   * - trace store and SDRAM controller
     - 499
     - 66
     - 8
     - 679
     - 564
     - 0
     - 78 to 122
     - 72 to 84
     - 102, 78
   * - trace read crossing
     - 145
     - 39
     - 0
     - 223
     - 246
     - 1
     - 118 to 124
     - 73 to 85
     - 121, 79
   * - USB bridge
     - 385
     - 9
     - 0
     - 403
     - 328
     - 0
     - 79 to 124
     - 62 to 78
     - 106, 69
   * - MDIO block, its divider and register crossing
     - 166
     - 20
     - 0
     - 206
     - 254
     - 0
     - 73 to 91
     - 56 to 76
     - 83, 66
   * - PAUSE crossing
     - 5
     - 0
     - 0
     - 5
     - 74
     - 0
     - 52 to 77
     - 3 to 9
     - 66, 7
   * - register crossings and chip glue
     - 650
     - 8
     - 0
     - 666
     - 301
     - 0
     - 30 to 97
     - 51 to 68
     - 70, 58
   * - resets and clocks
     - 157
     - 20
     - 0
     - 197
     - 202
     - 0
     - 41 to 106
     - 35 to 71
     - 78, 54
   * - top-level nets
     - 1
     - 20
     - 0
     - 41
     - 113
     - 0
     - 6 to 123
     - 9 to 78
     - 66, 47
   * - total
     - 52,337
     - 3,034
     - 92
     - 58,957
     - 37,815
     - 139
     -
     -
     -

``scripts/unit_report.py`` prints the table from the netlist
(``fpga_top.json``) and the placement dump that ``scripts/dump_placement.py``
writes before routing. Without the dump it prints the cell counts alone, and
it also counts each unit's ``TRELLIS_DPR16X4`` and the LUT4 sites that the
unit takes. It stops on a cell type that it cannot count. The schedulers, link transmitters, crossing FIFOs, trace
store and trace read crossing are modules of their own after synthesis, and
their counts are exact. The rest of the design is flattened, and its cells are
sorted by the instance path at the front of their names. Yosys and abc name a
LUT or flip-flop after the net it drives, so logic fed by a unit can carry
that unit's name, and the split between the cell buffer manager, the readers
and the segmenters in particular follows the names rather than the modules.
The RGMII rows hold the receive and transmit MACs of the port. The PAUSE logic
of the core is counted with the core registers, and only the crossing's held
words are on their own row.

The LUT4 and CCU2C totals match the synthesis statistics. nextpnr packs them
into 60,611 of the 83,640 LUT4 sites (72%, of which 6,068 are carry LUT4 and
368 distributed RAM, beside 92 write slices), 37,662 flip-flops (45%), 139 of
the 208 DP16KD and 151 of the 365 I/O sites. The other 153 flip-flops of the
netlist are packed into the I/O cells of the SDRAM, MDIO and USB bridge
pins.

.. figure:: ../runs/release-1.1-placement.png

   Seed 1 of the release run at commit 2ec3a44, placed. Each tile is
   coloured by the unit with most cells in it (schedulers red, orange, magenta
   and violet, segmenters green, cell banks blue, readers light blue, RGMII
   MACs light green, links yellow, trace, MDIO and bridge grey). The picture is
   generated by ``scripts/placement_map.py`` from the placement dump and is
   not drawn by hand.

The four schedulers take the corners, each beside its links, and the datapath
(segmenters, cell banks and readers) runs down the middle between them, as the
block RAM plan intends. The RGMII MACs sit under their pads on the top edge,
and the trace store, the trace read crossing and the USB bridge at the lower
right beside the SDRAM and bridge pins. The MDIO block sits next to the bridge
and its register crossing, about 70 columns and 60 rows from its pins at the
top left (column 13).
Its flip-flops reach the I/O cells of MDC and MDIO over arcs that nextpnr does
not time (I/O timing, section Paths not timed). To draw it again,
``python3 scripts/placement_map.py SEED_DIR/placement.txt
runs/release-1.1-placement.png`` is run on the seed's folder.
