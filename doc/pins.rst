Pins and banks
==============

The image uses 99 port bits of the LFE5U-85F in CABGA554. The 20 LVDS input
pairs sit in the upper banks of the left and right sides at 2.5 V, the 72 pins
of the output bus in the lower banks of both sides at 1.5 V, and the oscillator,
reset, SPI and tick pins in the top banks at 3.3 V. Counting the complement pin
of every pair, 120 balls are used. The pinout is the same for speed grades 8
and 7.

The pin plan is kept in three tables under ``constraints/``. ``pins.csv`` gives
the ball, bank, PIO letter and I/O type of every port bit, ``banks.csv`` gives
the supply and the ports of every bank, and ``clocks.csv`` gives the clock
frequencies (see :doc:`clocks_resets`). ``constraints/tineola.lpf`` must agree
with them, and the constraint audit checks that it does.

Bank plan
---------

.. csv-table:: Banks in use
   :file: ../constraints/banks.csv
   :header-rows: 1

Banks 4 and 8 are not used. In CABGA554 the bottom edge bonds 14 user pins in
bank 4 and 13 pins in bank 8, against the 72 pins of the bus. Bank 4 offers
LVCMOS only, because the Trellis database has no SSTL or differential type for
the bottom I/O tiles, and bank 8 holds the configuration pins. The bus
therefore uses banks 6 and 3, the lower banks of the left and right sides,
which bond 48 pins each. Bank 6 carries ``out_data[31:0]``, ``out_valid``,
``out_sc`` and the ``out_clk_p`` pair (37 of 48 pins), and bank 3 carries
``out_data[63:32]``, ``out_sof``, ``out_eof`` and ``out_err`` (35 of 48
pins). Both banks end at the bottom corners of the device, next to the bottom
edge that the board routes the bus to.

Output bus
----------

Neither the Trellis database nor nextpnr knows HSTL15, so the bus is driven as
SSTL15_I and its clock as SSTL15D_I. Both need the same 1.5 V supply and 0.75 V
termination as HSTL15. The output levels are compared with an HSTL15 class I
receiver in :doc:`interface`. The bus is output only, so no VREF pin is needed.

``out_clk_p`` is placed on the true pin of a PIOA/PIOB pair (P4, complement
P5), because differential outputs are legal on PIO A or C only. Each bus bit
is registered in the ODDRX1F of its own pin, and the clock comes from an
ODDRX1F of the same bank.

The bus pins avoid the PCLK, GR_PCLK, VREF and PLL input pins of banks 6 and 3,
so these stay free for a later revision.

LVDS inputs
-----------

Subcarriers 0 and 1 use bank 7 on the left side, and subcarriers 2 and 3 use
bank 2 on the right side. Each of these banks bonds 16 pairs (PIO A/B and C/D)
and 2 of them are PCLK pairs. A pair is always placed by its true pin on PIO A
or C, and the complement pin is implied.

The I/O type in the LPF is ``LVDS``, the 2.5 V LVDS input of the ECP5. Note
that ``LVDS25`` is accepted by nextpnr but not by ecppack, whose database has
no such base type, so a bitstream can never be packed from it.

The forwarded clock of each subcarrier must sit on a PCLK true pin, because
nextpnr routes a pin to an ECLKSYNCB over dedicated routing only. Its four data
lanes must sit in the same bank, because an edge clock serves one bank. The
subcarriers map onto the clocking resources as follows.

.. list-table:: Forwarded clocks
   :header-rows: 1

   * - Subcarrier
     - Clock pin
     - Function
     - Edge clock
     - Divider
   * - 0
     - N6
     - PCLKT7_0
     - bank 7 ECLK0
     - left CLKDIVF
   * - 1
     - K4
     - PCLKT7_1
     - bank 7 ECLK1
     - left CLKDIVF
   * - 2
     - N21
     - PCLKT2_0
     - bank 2 ECLK0
     - right CLKDIVF
   * - 3
     - K23
     - PCLKT2_1
     - bank 2 ECLK1
     - right CLKDIVF

Each side has exactly two CLKDIVF blocks, so all four are used and a fifth
gearing clock cannot be added on these sides. The data lanes of subcarriers 0
and 2 sit next to their clock pins in rows 38 and 41 of the bank, and those of
subcarriers 1 and 3 in rows 17 to 35, towards the top of the bank.
The board connects each lane to its own pair, and lane order within a
subcarrier does not matter to the image, because the trackers find every
tributary by its ID.

Every LVDS input has its on-chip 100 ohm termination switched on
(``DIFFRESISTOR=100``). This assumes that the front-end board does not
terminate the pairs itself. If it does, you must remove the setting, because a
doubly terminated pair halves its swing.

Reference clock and host pins
-----------------------------

``ref_clk`` is placed on A2, the true pin of the ULC_GPLL1 input pair in
bank 0, which is a dedicated input of the upper-left PLL. nextpnr also puts it
on the primary clock network, which feeds the other PLL and the ``ref_clk``
logic. ``rst_n`` and ``spi_cs_n`` have pull-ups so that an
undriven board line neither resets the image nor selects the SPI slave. The
other LVCMOS33 pins have no pull.

Pin table
---------

.. csv-table:: Pins of every port bit
   :file: ../constraints/pins.csv
   :header-rows: 1

The ``pin_role`` column marks the pins that must have a clock function:
``pclk`` needs a PCLKT pin and ``pll_input`` the true pin of a PLL input pair.

Checking the constraints
------------------------

You run the constraint audit from the repository root with
``python3 scripts/audit_constraints.py`` (or ``make audit``, which also runs
its tests). It reads the LPF, the three tables, the port list of
``rtl/tineola_top.sv`` and the Trellis database, and fails with a list of
errors when any of the following is not true.

* Every LPF line parses as a BANK, LOCATE, IOBUF or FREQUENCY statement.
* Every top-level port bit has exactly one LOCATE and one IOBUF statement, and
  no statement names anything else.
* Sites and I/O types equal the pin table, and every pin exists in CABGA554
  with the bank and PIO letter that the table gives.
* Every I/O type is a base type that the Trellis database offers on that PIO
  letter and side, in the direction of the port.
* Differential ports sit on PIO A or C with the database's complement pin, and
  no ball is used twice.
* Forwarded clocks sit on PCLKT pins and ``ref_clk`` on a PLL input.
* Every port lies in the bank that ``banks.csv`` assigns, and the supply of
  every I/O type equals the VCCIO of its bank and the BANK statement.
* Every clock has exactly one FREQUENCY statement with the value of
  ``clocks.csv``, and that value follows from its source: a pin, a divider, or
  the divider parameters of its PLL in ``rtl/tineola_top.sv``.

nextpnr ignores a LOCATE for a name that does not exist and does not read BANK
statements, so these errors would otherwise pass unseen.
