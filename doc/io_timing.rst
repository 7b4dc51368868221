External interface timing
=========================

The image has three timed interfaces and two asynchronous pins. The LVDS lanes
are captured by IDDRX2F gearing on a forwarded clock, the output bus leaves
from ODDRX1F registers with a forwarded clock, and the SPI pins are sampled in
``core_clk``. ``tick_in`` and ``rst_n`` have no clock relation to the image.
nextpnr times none of these paths at the pins, so each interface has a budget
here instead.

Every figure of the budgets is kept once, in ``constraints/io_budget.csv``.
A figure is either cited from a document by title and section or marked
``assumed``. A figure of the board, the front end, the host or the receiver is
always assumed, because the requirements give none. Derived rows and margins
are expressions over other rows.

.. csv-table:: Figures and margins
   :file: ../constraints/io_budget.csv
   :header-rows: 1

You compute the margins with

.. code-block:: sh

   make io-budget GRADE=8

which also checks the I/O cells of the committed seed's routed design (see
Checking the I/O cells). ``python3 scripts/io_budget.py --grade 7`` without a
routed design computes the margins only. A device figure that depends on the
speed grade is given once per grade, as two rows whose names end in ``_g8``
and ``_g7``, and the budget of a grade uses only its own rows. The check fails
when a grade is not named or when a graded figure lacks one of the grades.

LVDS capture
------------

Each lane runs at 500 Mb/s, so a bit lasts 2.000 ns. The forwarded clock enters
on a PCLK pin and drives the IDDRX2F through an ECLKSYNCB. Each data lane
passes a DELAYF between its input buffer and its IDDRX2F, loaded with
``DEL_MODE`` ECLK_CENTERED, the setting of the centred GDDRX2 receiver of the
ECP5 and ECP5-5G High-Speed I/O Interface technical note (section Receive
Centered Interface). That delay balances the clock's injection delay through
ECLKSYNCB and the edge clock tree, so after configuration, a pin reset or a
link reset the capture is the interface for which the technical note gives
its figures. With a front end that centres its clock edges in the data eye,
each edge then has half a bit, 1.000 ns, on either side.

The technical note gives 0.320 ns of setup and 0.320 ns of hold at the pins
for that receiver with a PCLK clock input at the maximum rate of 400 MHz
(800 Mb/s), and it quotes these figures from the External Switching
Characteristics of the ECP5 and ECP5-5G Family Data Sheet without naming a
speed grade. The budget uses them for grade 8.

.. list-table::
   :header-rows: 1

   * - Figure
     - Grade 8
     - Grade 7
   * - Setup at the pins
     - 0.320 ns, technical note
     - 0.320 ns, assumed
   * - Hold at the pins
     - 0.320 ns, technical note
     - 0.320 ns, assumed
   * - Highest GDDRX2 rate
     - 800 Mb/s, technical note
     - 800 Mb/s, assumed

The data sheet's own table of the generic DDRX2 receive timing per speed grade
(setup and hold, or data valid before and after the clock, for grades 6, 7
and 8) could not be found in any readable copy, so the grade 7 rows repeat
the grade 8 figures and are marked assumed. A slower grade normally has a
longer setup and hold and a lower highest rate, so the grade 7 margins below
hold only if grade 7 is no worse than grade 8 at the pins. Every extra
0.1 ns of grade 7 setup or hold takes 0.1 ns off the matching margin.

With every trim at 0 (the load value) the budget is the one of a centred
receiver.

.. list-table::
   :header-rows: 1

   * - Margin
     - Derivation
     - Value
   * - Rate
     - 800 - 500 Mb/s
     - 300 Mb/s
   * - Setup
     - 1.000 - 0.250 front end - 0.100 board - 0.320 device
     - 0.330 ns
   * - Hold
     - 1.000 - 0.250 front end - 0.100 board - 0.320 device
     - 0.330 ns

The front-end skew of 0.250 ns includes its jitter. With 0.33 ns left on each
side, the front end and the board together may take up to 0.68 ns.

Trim and training
~~~~~~~~~~~~~~~~~

The host trims each lane by a signed number of taps from the load value
(``DELAY_TRIM``) and finds the eye with the training procedure of the
programming guide, so static board and front-end skew, and a front end that
forwards an edge-aligned clock, are taken up at bring-up. The figures of the
delay element are below. The load value is the tap count that nextpnr 0.11.1
writes for ECLK_CENTERED, read from the packed design, and the counter width
is that of the ``DELAY.DEL_VALUE`` field of the Trellis database. No step,
spread or pulse rule could be found in the technical note or data sheet text
at hand, so these are assumed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Load value (ECLK_CENTERED)
     - 11 taps
     - packed design
   * - Counter
     - 128 taps, 0 to 127, so a trim of -11 to +116
     - Trellis database
   * - Step
     - 0.025 ns
     - assumed
   * - Spread of a step
     - 0.005 ns
     - assumed
   * - Range
     - 127 x 0.025 = 3.175 ns, 1.6 bits
     - derived
   * - Duty-cycle offset of the forwarded clock
     - 0.100 ns
     - assumed front-end figure
   * - Clock-to-data jitter of the front end, either side
     - 0.150 ns
     - assumed front-end figure

The range covers more than one bit but reaches only 11 taps below the load
value, so a lane whose eye centre lies from just below the load value to
about 25 taps above it, which includes a front end that centres its clock,
shows one transition zone in range and no open run bounded at both ends.
Such a lane is placed half a bit from the middle of that zone (the one-zone
rule of the specification, Eye training). A lane with a bounded run is
centred in it, with the zones of both ECLK edges placed, and one trim serves
both edges, so each edge sits half the duty-cycle offset away from the
middle of its own eye. Its placement error is half a step plus the spread of
a step.

A bounded lane whose run ends at a crossing of no width has the zone of
its other edge placed rather than read. Placed one bit from a neighbouring
closed crossing, that end carries the spread of the step over the bit, 0.400
ns, and the centre half of it, so the lane is charged the one-zone placement
error below. Placed at the widest assumed zone, the end is off by the
amount by which the jitter falls short of its assumed figure, which the
jitter term already charges.

A closed crossing at which the edge without the sign crosses first is told
from the rotation parity and the sign of the subcarrier's measured duty
offset, and the run is moved off it by the offset. Where no lane of the
subcarrier gave the offset, such a lane may sit half the offset off centre,
so its subcarrier's bounded lanes are charged the whole offset.

A one-zone lane carries two further errors. Half a bit is counted in
nominal taps, so the spread of the step accumulates over 40 taps, 0.200 ns.
The driver uses a measured bit spacing when any lane shows two zones of one
edge, which removes most of that error, but the budget does not count on
it. The one zone may show only the edge that carries the sign, and the
driver then takes the other edge's place from the duty-cycle offset measured
on another lane of the subcarrier. Where no lane of the subcarrier shows
both crossings, the other edge may sit the whole offset off centre, and the
budget charges the whole offset in place of its half.

.. list-table::
   :header-rows: 1

   * - Margin after training
     - Derivation
     - Value
   * - Range beyond one bit
     - 3.175 - 2.000
     - 1.175 ns
   * - Setup
     - 1.000 - 0.050 duty - 0.150 jitter - 0.0175 placement - 0.320 device
     - 0.4625 ns
   * - Hold
     - 1.000 - 0.050 duty - 0.150 jitter - 0.0175 placement - 0.320 device
     - 0.4625 ns
   * - Bounded lane, setup or hold, offset not measured
     - 1.000 - 0.100 duty - 0.150 jitter - 0.0175 placement - 0.320 device
     - 0.4125 ns
   * - Bounded lane with a placed end, setup or hold
     - 1.000 - 0.050 duty - 0.150 jitter - 0.2125 placement - 0.320 device
     - 0.2675 ns
   * - One-zone lane, setup or hold, offset measured
     - 1.000 - 0.050 duty - 0.150 jitter - 0.2125 placement - 0.320 device
     - 0.2675 ns
   * - One-zone lane, setup or hold, offset not measured
     - 1.000 - 0.100 duty - 0.150 jitter - 0.2125 placement - 0.320 device
     - 0.2175 ns

The one-zone placement error is 0.0125 ns for half a step and 40 x 0.005 ns
for the spread over half a bit. ``make io-budget`` evaluates these rows from
``constraints/io_budget.csv``.

Output bus
----------

Every bus bit is registered in the ODDRX1F of its own pin on the rising edge
of ``out_clk``, with both data inputs tied together. ``out_clk_p`` comes from
an ODDRX1F of bank 6 that sends 0 and then 1, so the forwarded clock rises at
the falling edge of ``out_clk``, half a period (3.571 ns) after the data
changes. The receiver samples on that rising edge, so setup and hold each
start from half a period.

.. list-table::
   :header-rows: 1

   * - Item
     - Setup (ns)
     - Hold (ns)
   * - Half period at 140 MHz
     - 3.571
     - 3.571
   * - Duty cycle error of ``out_clk`` (assumed)
     - 0.360
     - 0.360
   * - Spread of the ODDRX1F outputs of one bank (assumed)
     - 0.200
     - 0.200
   * - Skew of ``out_clk`` between banks 6 and 3 (assumed)
     - 0.300
     - 0.300
   * - Board skew between clock and data (assumed)
     - 0.300
     - 0.300
   * - HSTL15 class I receiver (assumed)
     - 0.800
     - 0.600
   * - Margin
     - 1.611
     - 1.811

The duty cycle error counts because the clock edge comes from the falling edge
of ``out_clk``. The bank skew is assumed because nextpnr gives the global
clock network no delay, so the routed design says nothing about it. For
comparison, the High-Speed I/O Interface technical note (section DDR Clock to
Out Constraints for Transmit Interfaces) gives 0.16 ns between data and clock
of an aligned DDRX2 transmitter at 400 MHz, which uses edge clocks that this
bus does not use. The output levels of SSTL15_I against an HSTL15 class I
receiver are compared in :doc:`interface`.

SPI
---

``spi_sclk``, ``spi_cs_n`` and ``spi_mosi`` pass through one two-flop
synchronizer in ``core_clk`` (7.692 ns). The slave takes MOSI from the same
core edge that first sees SCLK high. After a falling SCLK, the first flip-flop
takes the new level within one core cycle, the second one cycle later, and the
MISO register changes on the next edge. From a falling SCLK at the pin, MISO
therefore changes at most 3 core cycles (23.08 ns) plus the input and output
delays later. The host samples MISO on the next rising SCLK.

.. list-table::
   :header-rows: 1

   * - Margin
     - Derivation
     - Value (ns)
   * - SCLK level time
     - 50 - 5 duty - 4 x 7.692
     - 14.231
   * - MOSI setup
     - 50 - 5 duty - 10 host output - 1 pin skew
     - 34.000
   * - MOSI hold
     - 50 - 5 duty - 7.692 - 1 pin skew
     - 36.308
   * - Chip select before the first SCLK rise
     - 50 lead - 10 host output - 7.692 - 1 pin skew
     - 31.308
   * - MISO setup at the host
     - 50 - 5 duty - 2 board - 4 input - 23.077 - 6 output - 5 host setup
     - 4.923

Every SPI figure of the host and the board is assumed. The MISO margin is the
smallest. Note that a host that needs more than 9.9 ns of MISO setup leaves a
negative margin at 10 MHz and must run SCLK slower. The input and output
delays are round figures above what nextpnr reports, because nextpnr does not
model the I/O buffers. In run 4 (commit ``57865f8``) it reports at most
3.71 ns from an SPI or ``tick_in`` pin to its first flip-flop over seeds 1 to
4, and 3.99 ns from the clock of the MISO register to its pad on seed 1.

``tick_in`` and ``rst_n``
-------------------------

``tick_in`` passes through a two-flop synchronizer in ``core_clk``, and its
rising edge makes a tick. Each level must last two core cycles (15.4 ns) to be
taken cleanly, and the assumed shortest pulse of 100 ns leaves 84.6 ns.

``rst_n`` sets the three stages of its ``reset_sync`` in ``ref_clk``
asynchronously, and every domain's reset request follows it at once. Release
is synchronized, so it has no timing relation to any clock. The assumed board
pulse of at least 1 us exceeds the pin-to-synchronizer delay and the shortest
asynchronous set pulse of a flip-flop, both assumed, by 994 ns.

Checking the I/O cells
----------------------

A budget holds only when the registers sit where it assumes. With a routed
design, ``scripts/io_budget.py`` reads the pin table and checks the following.

* Every SSTL15 output (``out_data``, ``out_valid``, ``out_sc``, ``out_sof``,
  ``out_eof``, ``out_err`` and ``out_clk_p``, 71 pins) is driven from an
  IOLOGIC cell in ODDRX1F mode, clocked by ``out_clk``, and not from the
  fabric.
* Each bus bit sends the same bit in both halves of the cycle, and
  ``out_clk_p`` sends 0 and then 1.
* Every LVDS data lane feeds exactly one IOLOGIC cell, which is an IDDRX2F on
  the edge clock and divided clock of its own subcarrier.
* That cell holds the lane's DELAYF with the load value of the budget
  (``delay_load_taps``, 11 taps), its ``LOADN``, ``MOVE`` and ``DIRECTION``
  come straight from flip-flops on the subcarrier's ``link_clk``, and its
  ``CFLAG`` feeds exactly one flip-flop on that clock. A netlist without the
  delay element has a load value of 0 and no control nets, and fails.

In run 4 (commit ``57865f8``, grade 8, seeds 1 to 4) the 71 outputs and the 16
lanes pass on every seed, and every margin above is positive.

The check fails on a negative margin, a missing or empty figure, a figure
without a source, an expression that is not plain arithmetic over other rows,
and an I/O cell that differs from the plan.
