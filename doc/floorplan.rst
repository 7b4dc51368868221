Floorplan
=========

The floorplan follows the pins and the block RAM rows of the LFE5U-85F. The
metric RAMs of each subcarrier, and with them most of its link logic, lie
next to its input bank. The core side of each subcarrier, the host logic and
the output path share the lower part of the device, next to the bus banks.
The floorplan is the script ``flow/floorplan.py``, which nextpnr-ecp5 runs
after packing and before placement (``--pre-place``) on every run of
``make pnr``. It matches cells to regions by the prefix of their names,
checks the fill of every region and fixes every EBR on a site of its region.
Every region is anchored, so the 136 EBRs are the only constrained cells and
the placer draws the rest of each unit towards its EBRs. The fixed sites are
what lets the static placer place the image at all: with the metric RAMs and
snapshot memories instantiated with the EBR output register, it never brings
the block RAM overlap below its legalization threshold on its own (see
Results).

.. figure:: floorplan.png

   Grade 8, seed 1, placed and routed with the floorplan of commit
   ``914314c`` on the run 4 netlist, coloured by unit, with the regions
   outlined in white.

Device and pins
---------------

Logic tiles span X 2 to 124 and Y 2 to 93, with eight LUT4 and eight
flip-flops per tile. EBR rows lie at Y 22, 46, 70 and 82, each with 52
DP16KD sites, 28 of them at X 4 to 64 and 24 at X 69 to 120. The DSP rows at
Y 10, 34 and 58 hold no logic.

.. list-table::
   :header-rows: 1

   * - Pins
     - Bank
     - Tiles
   * - Subcarrier 0 lanes and the two left forwarded clocks
     - 7
     - X 0, Y 38 to 44
   * - Subcarrier 1 lanes
     - 7
     - X 0, Y 17 to 35
   * - Subcarriers 2 and 3
     - 2
     - X 126, as on the left
   * - ``out_data[31:0]``, ``out_valid``, ``out_sc``, ``out_clk_p``
     - 6
     - X 0, Y 50 to 89
   * - ``out_data[63:32]``, ``out_sof``, ``out_eof``, ``out_err``
     - 3
     - X 126, Y 50 to 89
   * - SPI, ``tick_in``, ``irq_n``, ``ref_clk``, ``rst_n``
     - 0, 1
     - Y 0

Each subcarrier needs 24 EBRs for its metric RAMs, which is half of an EBR
row. Rows 22 and 46 therefore take the metric RAMs of the four subcarriers,
and the skew buffers (16), snapshots (16) and output FIFOs (8) go to rows 70
and 82. Note that this puts the skew buffer EBRs away from the input banks.
Each reader registers the EBR output before any logic, and the write side
(``link_clk``) arrives registered, so neither side needs its logic right next
to the EBR.

Regions
-------

A region holds its cells in one of two ways. A hard region constrains every
cell that it is given. An anchored region constrains only its EBRs, which are
fixed on its sites, and the placer draws the rest of its cells towards them
by their connections.

.. list-table::
   :header-rows: 1

   * - Region
     - Tiles (X, Y)
     - Hold
     - Contents
   * - ``link1``, ``link3``
     - 2 to 63 and 64 to 124, 2 to 29
     - anchored
     - Trackers and metric RAMs of subcarriers 1 and 3, their link counters
       and the link side of the counter crossing
   * - ``link0``, ``link2``
     - 2 to 63 and 64 to 124, 30 to 49
     - anchored
     - The same for subcarriers 0 and 2
   * - ``core_left``, ``core_right``
     - 6 to 21 and 106 to 120, 50 to 93
     - anchored
     - Skew buffers, readers, arbiters, barriers and deframers of
       subcarriers 0 and 1, and of 2 and 3
   * - ``host``
     - 22 to 105, 50 to 81
     - anchored
     - SPI slave, register file and read mux, core counters, core side of
       the link counter crossings, snapshots
   * - ``output``
     - 22 to 105, 82 to 93
     - anchored
     - Output FIFOs, lane map and tick crossings, scheduler, output check
       words
   * - ``bus_left``, ``bus_right``
     - 2 to 5 and 121 to 124, 50 to 93
     - anchored
     - Registers that feed bus I/O registers only, by the side of their pin

The host lies between the two core sides and above the output path, so the
data path passes it on both sides. The core side of the link counter
crossings (``dst_data``) belongs to the host, because the counter read mux
takes the counters of all 16 lanes from it. The clock control, the resets,
the report and check word crossings and the other small crossings have no
region, and the placer puts them between the units that they join.

No region is hard. With the static placer, hard regions for the large units
stall placement, and a hard output region lowered ``out_clk`` on grade 7
without closing ``core_clk`` (see Placer notes and Results). The script keeps the hard form for
trials.

Resources per region
--------------------

The script counts the cells of every region against its sites. It stops the
run when the cells that a hard region constrains would take more than 55% of
its LUT4, flip-flop or LUT RAM sites, or when the EBRs of any region exceed
its EBR sites. The counts of an anchored region's other cells are a guide
only. The table is the ``floorplan.md`` of run 11 (the netlist of commit
``0c9aa30``).

.. list-table::
   :header-rows: 1

   * - Region
     - LUT4
     - Flip-flops
     - LUT RAM write ports
     - EBR
   * - ``link1``
     - 7,423 of 12,896 (58%)
     - 8,710 of 12,896 (68%)
     - 0 of 1,612 (0%)
     - 24 of 27 (89%)
   * - ``link3``
     - 7,407 of 12,688 (58%)
     - 8,700 of 12,688 (69%)
     - 0 of 1,586 (0%)
     - 24 of 25 (96%)
   * - ``link0``
     - 7,429 of 8,928 (83%)
     - 8,710 of 8,928 (98%)
     - 0 of 1,116 (0%)
     - 24 of 27 (89%)
   * - ``link2``
     - 7,412 of 8,784 (84%)
     - 8,700 of 8,784 (99%)
     - 0 of 1,098 (0%)
     - 24 of 25 (96%)
   * - ``core_left``
     - 2,885 of 5,248 (55%)
     - 2,398 of 5,248 (46%)
     - 16 of 656 (2%)
     - 8 of 14 (57%)
   * - ``host``
     - 5,211 of 20,160 (26%)
     - 9,629 of 20,160 (48%)
     - 0 of 2,520 (0%)
     - 16 of 37 (43%)
   * - ``core_right``
     - 2,907 of 4,920 (59%)
     - 2,420 of 4,920 (49%)
     - 16 of 615 (3%)
     - 8 of 14 (57%)
   * - ``output``
     - 2,503 of 7,392 (34%)
     - 2,816 of 7,392 (38%)
     - 0 of 924 (0%)
     - 8 of 37 (22%)
   * - ``bus_left``
     - 0 of 1,312 (0%)
     - 35 of 1,312 (3%)
     - 0 of 164 (0%)
     - 0 of 2 (0%)
   * - ``bus_right``
     - 0 of 1,312 (0%)
     - 35 of 1,312 (3%)
     - 0 of 164 (0%)
     - 0 of 0

The LUT4 column counts packed LUTs, two per carry cell. The 136 EBRs are the
only constrained cells. Another 95,362 cells belong to anchored regions and
7,086 match no prefix. The link logic of subcarriers 0 and 2 needs nearly
every flip-flop of the middle band, so it spreads below its EBR row.

How cells find their regions
----------------------------

``PLACEMENT`` in ``flow/floorplan.py`` is the one table of name prefixes and
their regions, and the longest matching prefix wins. Yosys names each cell
after the net that it drives, so the names carry the instance path, for
example ``u_core.g_subcarrier[2].u_link.g_lane[1].u_tracker.locked_TRELLIS_FF_Q``.
A cell that computes a signal shared by two units carries the name of one of
them, so a few cells land in the other unit's region. Three rules follow the
table.

1. Cells that nextpnr places as one macro (a carry chain, a LUT with the
   flip-flop that it drives, a LUT RAM) take the region of most of their
   cells. This also gives a region to the carry cells that nextpnr adds
   without a name. Without this rule HeAP stops on an unnamed carry cell for
   which its chain's region leaves no site.
2. A flip-flop whose output drives bus I/O registers only goes to the bus
   strip on the side of its pin, whatever its name. A register stage added
   just before the ODDRX1Fs therefore lands next to its pins without a new
   table row. In the run 4 netlist only ``bus_sof``, ``bus_eof`` and
   ``bus_err`` qualify, because the other bus registers also feed the output
   check words, and ``bus_left`` stays empty. In the netlist of commit
   ``24ccf63`` the 70 launch registers of the output path qualify, 35 on
   each side.
3. Every EBR is fixed on a site of its region, spread evenly over the sites
   in name order. About 15% of a hard region's cells, taken from its
   flip-flops that form no macro, are bound weakly as seeds, one per slice,
   along a path that runs row by row through the region. Refinement still
   moves the seeds, inside their region.

The run stops with a message when a prefix matches no cell, when a region
other than a bus strip receives no cell, when regions overlap, when a hard
region is over its fill limit, when the tables name an unknown region, or
when a constrained cell lies outside its region after placement and cannot
be moved back (see Placer notes). A
new unit or a renamed instance therefore needs its row in ``PLACEMENT``
before the next run.

Running and checking
--------------------

``flow/pnr.sh`` applies the floorplan that ``FLOORPLAN`` names and writes the
fill table to ``floorplan.md`` in the run's folder. The make targets set
``FLOORPLAN=flow/floorplan.py`` unless you give another value, and
``FLOORPLAN=none`` runs without a floorplan, which the static placer does not
finish on this netlist:

.. code-block:: sh

   make pnr GRADE=7 SEED=1
   FLOORPLAN=flow/floorplan.py flow/pnr.sh 8 1 build/synth/tineola.json constraints/tineola.lpf build/pnr/g8_s1

``make floorplan`` packs the synthesized netlist and checks the floorplan
against it in about a minute, without placing. The placement picture of every
run outlines the regions, and ``scripts/placement_png.py`` fails when a
constrained cell lies outside its region. Its legend lists the constrained
cells of every region and the share of each anchored region's other cells
that the placer put inside it. The unit tests in
``scripts/tests/test_floorplan.py`` run the script on a small fake netlist in
``make model-test`` and check every stopping condition.

Placer notes
------------

On a small design of two counters with shift registers, constrained to two
opposite corners, ``--placer static``, ``sa`` and ``heap`` (with the macro
rule) placed every constrained cell inside its region. On the full design the
analytic stage of the static placer does not see regions, and the cells that
it puts outside their region are left to its greedy legaliser. With the
trackers, the host or the core sides in hard regions that legaliser was
still running after 16 to 90 minutes, even at 42% fill of the host region.
Seed flip-flops in those regions did not help, because each seed takes a
slice that other control sets cannot share. HeAP keeps its solution inside
the regions but had not finished its first iteration after 43 minutes. With
only the output path hard the legaliser finishes in minutes and a run takes
about 25 minutes.

nextpnr 0.11.1 honours a region in the legaliser of the static placer, which
tests the region of every cell and of every member of a macro, but not fully
in the refinement that follows it (``placer1``). A refinement move tests the
region of the cell that it moves, and a swap puts the cell that held the
target site on the mover's old site without testing that cell's region. A
neighbour just outside a hard region can therefore push a constrained cell
over its border. This matches what the runs show: the cells found outside
are lone cells with no macro, all in the rows just above the output region,
where its cells connect to the host and core sides. On the run 4 netlist
two or three LUTs ended one to ten rows above the region on each of seeds 1
to 3, and on the netlist of commit ``24ccf63`` 32 cells ended at Y 80 and
81.

The flip-flops that drive ``LOADN``, ``MOVE`` and ``DIRECTION`` of the delay
elements are not constrained. nextpnr has no timing arcs for these pins, so
the placer puts the flip-flops by their other connections, 5 to 30 columns
from their pins on grade 7 seed 1 of commit ``910c548``, and the crossing
check bounds the routes instead (:doc:`clocks_resets`, Crossing limits). A
trial held the 48 flip-flops and the 18 LUTs packed with them in ten small
hard regions, the two logic columns next to each I/O tile over three rows.
The strict legaliser of the static placer then did not finish on grade 7
seeds 1 and 2 and grade 8 seeds 1 and 2, stopped after 26 to 56 minutes,
where it otherwise finishes within 8 minutes of the start, so the regions
were taken out again (run 15 of the place and route record).

The script therefore runs twice. Before placement it applies the regions,
and before routing (``--pre-route``) it moves every constrained cell that
lies outside its region to the nearest free site of the region where
nextpnr accepts it, and prints each move. It stops the run when such a cell
belongs to a macro, which it cannot move alone, or when the region has no
legal free site for it. The placement check then tests the final placement.
The moves cost the timing of the few nets that they lengthen, which the
routed report includes.

Results
-------

On grade 8, seeds 1 to 3, an earlier form of the floorplan (commit
``914314c``, output path hard, run 4 netlist) raised ``link_clk[0]``, ``[1]``
and ``[3]`` by 12 to 31 MHz on eight of their nine runs, but ``link_clk[2]``
fell to 94 and 96 MHz on seeds 1 and 2 and ``core_clk`` did not improve. On
grade 7, seed 1, of commit ``24ccf63`` the same form kept ``out_clk`` met but
``core_clk`` (112.28 MHz) and ``link_clk[3]`` (121.89 MHz) missed (run 10 of
the place and route record), so the hard output region was dropped.

With the metric RAM and the snapshot memories instantiated with the EBR
output register, the static placer stalled without the floorplan: the block
RAM overlap stayed at 25% to 34% for hundreds of iterations on every trial
and the runs were stopped. Only the fixed EBR sites differ between those
trials and run 11, which legalized at once and met every clock on grade 7
seeds 1 and 2 and on grade 8 seeds 1 and 2 (run 11 of the place and route
record). The release runs use the floorplan in this form.
