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
seed 5, the committed seed, placed them in the release run at commit 48a5112
(Release 1.0 run record). The columns and rows hold the middle 90% of the unit's
logic cells, flip-flops and block RAMs, and the centre is their mean position.
A CCU2C is one carry cell of two LUT4.

.. list-table::
   :header-rows: 1

   * - Unit
     - LUT4
     - CCU2C
     - Flip-flops
     - DP16KD
     - Columns
     - Rows
     - Centre
   * - scheduler 0
     - 7,326
     - 304
     - 4,710
     - 9
     - 4 to 41
     - 3 to 48
     - 21, 21
   * - scheduler 1
     - 7,267
     - 304
     - 4,710
     - 9
     - 3 to 43
     - 57 to 93
     - 22, 78
   * - scheduler 2
     - 7,280
     - 304
     - 4,710
     - 9
     - 89 to 122
     - 3 to 47
     - 105, 21
   * - scheduler 3
     - 7,277
     - 304
     - 4,710
     - 9
     - 66 to 121
     - 57 to 93
     - 96, 79
   * - cell readers
     - 1,123
     - 6
     - 2,806
     - 0
     - 30 to 93
     - 47 to 88
     - 51, 65
   * - cell buffer manager
     - 7,514
     - 231
     - 1,298
     - 78
     - 39 to 81
     - 18 to 85
     - 58, 53
   * - segmenters
     - 4,375
     - 256
     - 5,086
     - 0
     - 35 to 85
     - 15 to 75
     - 61, 39
   * - core registers, statistics and commit
     - 1,259
     - 488
     - 1,221
     - 0
     - 53 to 84
     - 21 to 68
     - 67, 52
   * - RGMII port 0, MACs and ingress FIFO
     - 461
     - 72
     - 554
     - 2
     - 54 to 65
     - 2 to 23
     - 60, 12
   * - RGMII port 1, MACs and ingress FIFO
     - 467
     - 72
     - 554
     - 2
     - 43 to 56
     - 2 to 21
     - 48, 11
   * - RGMII port 2, MACs and ingress FIFO
     - 469
     - 72
     - 554
     - 2
     - 67 to 79
     - 2 to 20
     - 74, 11
   * - RGMII port 3, MACs and ingress FIFO
     - 464
     - 72
     - 554
     - 2
     - 74 to 88
     - 2 to 23
     - 83, 12
   * - link 0, transmitter, transmit FIFO and credit receiver
     - 635
     - 54
     - 711
     - 2
     - 2 to 32
     - 24 to 56
     - 12, 38
   * - link 1, transmitter, transmit FIFO and credit receiver
     - 751
     - 54
     - 835
     - 2
     - 2 to 83
     - 39 to 67
     - 25, 53
   * - link 2, transmitter, transmit FIFO and credit receiver
     - 663
     - 54
     - 753
     - 2
     - 81 to 124
     - 26 to 62
     - 112, 38
   * - link 3, transmitter, transmit FIFO and credit receiver
     - 899
     - 54
     - 835
     - 2
     - 73 to 124
     - 26 to 65
     - 107, 48
   * - trace capture and trace FIFO
     - 551
     - 45
     - 441
     - 8
     - 24 to 124
     - 54 to 89
     - 95, 73
   * - trace store and SDRAM controller
     - 499
     - 66
     - 564
     - 0
     - 90 to 123
     - 72 to 84
     - 105, 78
   * - trace read crossing
     - 145
     - 39
     - 246
     - 1
     - 115 to 124
     - 73 to 86
     - 121, 79
   * - USB bridge
     - 245
     - 9
     - 270
     - 0
     - 86 to 124
     - 59 to 73
     - 103, 66
   * - MDIO block, its divider and register crossing
     - 163
     - 20
     - 254
     - 0
     - 77 to 95
     - 62 to 75
     - 86, 66
   * - PAUSE crossing
     - 5
     - 0
     - 74
     - 0
     - 57 to 74
     - 4 to 12
     - 65, 7
   * - register crossings and chip glue
     - 698
     - 8
     - 329
     - 0
     - 26 to 117
     - 47 to 78
     - 73, 56
   * - resets and clocks
     - 156
     - 20
     - 200
     - 0
     - 31 to 112
     - 35 to 71
     - 83, 54
   * - nets named at the top level
     - 1
     - 20
     - 97
     - 0
     - 6 to 123
     - 7 to 77
     - 66, 46
   * - total
     - 50,693
     - 2,928
     - 37,076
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
into 56,885 LUT4 of 83,640 (68%, of which 5,856 are carry LUT4), 36,952
flip-flops (44%), 139 of the 208 DP16KD and 151 of the 365 I/O sites. The
other 124 flip-flops of the netlist carry ``syn_useioff`` and are packed into
the I/O cells of the SDRAM and MDIO pins.

.. figure:: ../runs/release-1.0-placement.png

   Seed 5 of the release run at commit 48a5112, placed. Each tile is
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
runs/release-1.0-placement.png`` is run on the seed's folder.
