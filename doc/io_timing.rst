I/O timing
==========

Apart from the three LVDS links, whose budgets are in the link I/O document,
the nuller has a few slow pins: the SPI register port, the 30.72 MHz
reference into the PLL, and the control pins ``rst_n``, ``trig_in`` and
``irq_n``. All of them are LVCMOS33 on the top and bottom banks. This
document gives their timing at the pins.

Every routed figure comes from the routed run of release 3.0, commit
d61bd14, ``make release``, seed 1 (``runs/pnr-11-release-3.0.md``) unless a
table names another seed, and was read with ``scripts/io_delays.py``,
which walks nextpnr's SDF from each pin to the registers behind it and
prints the Trellis database's buffer delays beside it:

.. code-block:: text

   python3 scripts/io_delays.py --sdf build/pnr/seed1/routed.sdf \
       --netlist build/pnr/seed1/routed.json

Routed figures are given from the fast to the slow corner, in ns.

What the tool leaves out
------------------------

nextpnr gives an I/O buffer no delay and the global clock network zero
delay, so the pin-to-register figures it reports start and end inside the
die. We add the buffers from the Trellis timing database for speed grade 7
(``PIO:IOTYPE=LVCMOS33``):

.. list-table::
   :header-rows: 1

   * - Buffer
     - ns
   * - Input, pad to fabric
     - 0.956 to 1.055
   * - Output, fabric to pad
     - 1.903 to 2.433
   * - Output enable, fabric to pad
     - 2.158 to 2.783

The global network has no figure in the database or in any document we
could read, so it is one of the assumed figures. Every assumed figure is
listed here once.

.. list-table::
   :header-rows: 1

   * - Term
     - Assumed value
     - Reason
   * - Primary clock network, DCCA output to a register's clock pin
     - 1.0 to 3.0 ns
     - nextpnr models zero and no figure was available
   * - Board flight of SCLK to the nuller and of MISO back
     - 0.5 to 1.0 ns each
     - the board's routing is not part of the project
   * - SPI master's MISO setup
     - 5 ns
     - the interface specification states none
   * - SPI master's MOSI clock to output
     - 5 ns at most
     - likewise

SPI port
--------

``spi_sclk`` enters on A12 (PCLKT0_0) and reaches a DCCA 0.250 ns later,
then the global network. Every SPI register runs on it. MOSI is shifted in
on the rising edge. The MISO shift register is loaded and shifted on the
falling edge and drives the pin directly. ``spi_cs_n`` switches the MISO
output enable through a LUT (``miso_oe``), and nextpnr adds a second LUT
that inverts it for the pin's tristate input. It also clears the bit
counter and shift registers asynchronously.

The SPI port has a floorplan region of its own, ``spi`` in
``syn/floorplan.py`` (columns 44 to 76, rows 0 to 12), next to its pins in
row 0 of bank 0 (C10, the MISO pin, is at X56/Y0). Yosys names the MISO
register and the enable LUT after the top-level nets ``miso`` and
``miso_oe`` rather than after the port, so the pre-place script holds them
in the region by those net names, and stops if either name is missing.

On seed 1 the MISO register sits at X57/Y9 and the enable LUT at X56/Y2,
both inside the region. On seed 4, the only other seed of the run that
routed (seeds 2 and 3 were stopped during routing), the register is at
X55/Y11 and the LUT at X56/Y2. Holding them there keeps them near the pins
but does not shorten the path. From the register's clock pin to the MISO
pin it takes 1.87 and 1.91 ns on the two seeds, against 1.43 to 1.88 ns
over the four seeds of release 2.0 and 1.67 to 1.94 ns in release 1.0,
where neither cell was constrained and the placer still put the register
beside the rest of the port.

.. list-table::
   :header-rows: 1

   * - Path
     - Routed
     - With buffers
   * - SCLK pin to the clock pin of every SPI register (pin to DCCA, then
       the assumed network)
     - 1.250 to 3.250
     - 2.206 to 4.305
   * - SCLK edge at the MISO register to the MISO pin (clock to output and
       route)
     - 1.486 to 1.871
     - 3.389 to 4.304
   * - MOSI pin to its five registers, setup 0, hold 0.268
     - 1.066 to 2.099
     - 2.022 to 3.154
   * - cs_n pin to the clear of 91 registers, recovery 0.356 included
     - 0.717 to 2.603
     - 1.673 to 3.658
   * - cs_n pin to the MISO output enable
     - 1.641 to 1.993
     - 4.755 to 5.831

In mode 0 the nuller changes MISO on the falling edge and the master
samples it on the next rising edge, half a period later. That path sets
the speed of the port:

.. list-table::
   :header-rows: 1

   * - MISO at 25 MHz
     - ns
   * - Half a period
     - 20.000
   * - SCLK flight to the nuller
     - -1.000
   * - SCLK pin to the MISO register
     - -4.305
   * - MISO register to the MISO pin
     - -4.304
   * - MISO flight back
     - -1.000
   * - Left for the master's setup
     - 9.391

So the port needs 10.609 ns plus the master's setup in half a period, and
the highest SCLK is 1 / (2 x (10.609 ns + setup)):

.. list-table::
   :header-rows: 1

   * - Master's MISO setup
     - Highest SCLK
   * - 2 ns
     - 39.7 MHz
   * - 5 ns
     - 32.0 MHz
   * - 10 ns
     - 24.3 MHz

The route from the MISO register to its pin changes with the placement.
On the two seeds that routed it differs by 0.03 ns, and over the four
seeds of release 2.0 it differed by 0.46 ns:

.. list-table::
   :header-rows: 1

   * - Seed of d61bd14
     - MISO register to pin, routed
     - Left for the master's setup at 25 MHz
     - Highest SCLK for a 5 ns setup
   * - 1 (committed)
     - 1.871
     - 9.391
     - 32.0 MHz
   * - 4
     - 1.905
     - 9.357
     - 32.0 MHz

The budget closes at the specified 25 MHz for a master whose MISO setup is
up to 9.39 ns on the committed seed and 9.36 ns on seed 4, the tighter of
the two (9.38 to 9.84 ns over the seeds of release 2.0). A 5 ns master has
4.4 ns of margin there and could run SCLK up to 32.0 MHz, while a master
with a 10 ns setup, or a board with longer flight times, must run SCLK
slightly slower. Without our assumed network and
board figures the port would reach 47.1 MHz with a 5 ns setup. The
earliest MISO change is 6.6 ns after the falling edge at the master,
26.6 ns after the edge it sampled, so the master's hold is never at risk.

MOSI and cs_n are captured by the nuller, so their requirement is stated
at our pins against the rising SCLK edge there. Setup is the latest data
path less the earliest clock path. Hold is the latest clock path less the
earliest data path, plus the register's hold.

.. list-table::
   :header-rows: 1

   * - Requirement at the nuller's pins
     - Needed
     - Available at 25 MHz
     - Margin
   * - MOSI setup before rising SCLK
     - 0.948
     - 15.0 (half a period less the master's 5 ns)
     - 14.1
   * - MOSI hold after rising SCLK
     - 2.551
     - 20.0 (the master changes MOSI on its falling edge)
     - 17.4
   * - cs_n low before the first rising SCLK
     - 1.452
     - 20 (interface specification)
     - 18.5
   * - cs_n high after the last falling SCLK
     - 2.632
     - 20 (interface specification)
     - 17.4

Because the port sits next to its pins, the data paths are shorter than the
assumed clock network, so MOSI and cs_n need a little hold after the SCLK
edge. Half a period covers it many times over. MOSI alone would allow
1 / (2 x (0.948 + 5)) ns, 84.1 MHz. The SPI logic itself reaches 108.0 MHz
(nextpnr's figure for ``spi_sclk``, a 4.63 ns path between opposite
edges). The eight turnaround clocks of a read must also cover the core's
answer, so the interface specification keeps the port at 25 MHz even where
the pins would allow more.

MISO is driven 4.8 to 5.8 ns after cs_n falls and released as long after
cs_n rises. Another device sharing MISO must not drive it sooner.

The MISO register could also move into the PIO's output register on the
falling edge, which would save most of the remaining 1.4 ns of route. The
budget closes at 25 MHz without it, so it is not in the design.

Reference clock and PLL
-----------------------

``ref_clk`` enters on A24 (URC_GPLL1T_IN), the dedicated input of the
upper-right PLL, where nextpnr places the EHXPLLL (X125/Y4). The routed
design gives the pin-to-CLKI path 0.250 ns, a fixed figure of nextpnr.

.. list-table::
   :header-rows: 1

   * - PLL setting
     - Value
   * - Phase detector (CLKI_DIV 1)
     - 30.72 MHz
   * - Feedback from CLKOP, CLKFB_DIV 6
     - CLKOP 184.32 MHz
   * - VCO (CLKOP_DIV 4)
     - 737.28 MHz
   * - CLKOS, DIV 4, CPHASE 4 against CLKOP's 3
     - 184.32 MHz, one VCO period (1.356 ns, 90 degrees) later
   * - CLKOS2, DIV 12
     - 61.44 MHz

These sit inside the ranges of the data sheet's sysCLOCK PLL Timing
section as other ECP5 PLL calculators quote them (input 8 to 400 MHz, phase
detector at least 10 MHz, VCO 400 to 800 MHz, output 3.125 to 400 MHz). We
did not read the table itself, nor its input jitter tolerance, lock time
and output jitter, so the comparison below is open on the PLL's side.

What the design needs from the PLL:

.. list-table::
   :header-rows: 1

   * - Figure
     - Need
     - Why
   * - Lock time
     - no bound
     - every domain is held in reset until LOCK is high, so lock time only
       delays the start. The core leaves reset 34 core clocks after lock
       and ``rst_n`` are both high.
   * - Loss of lock
     - must not happen in operation
     - a low LOCK resets every domain at once, as ``rst_n`` does. A
       reference whose jitter exceeds the PLL's input tolerance would
       show up as full resets.
   * - Period jitter of ``clk_core``
     - below 0.17 ns
     - the worst routed core slack on seed 1 is 0.166 ns (1.599 ns in
       release 2.0), and nextpnr applies no jitter. The eigen clock has
       1.099 ns (4.568 ns).
   * - Jitter between CLKOP and CLKOS
     - within 0.05 ns a side
     - the transmit budget's assumed jitter term. Both outputs come from
       one VCO, so most of the reference's jitter is common to data and
       clock.
   * - Receive links
     - none
     - the IDDRX2F capture runs on each card's own forwarded clock, and
       the elastic buffer takes up wander of several samples.

Control pins
------------

All three are asynchronous to every clock of the nuller.

.. list-table::
   :header-rows: 1

   * - Pin
     - Inside the nuller
     - Routed pin to register (buffer not included)
     - Pulse at the pin
   * - ``rst_n`` (AA22)
     - clears the eight reset-synchronizer flops of the core, eigen and
       both receive domains asynchronously. Each domain releases through
       two flops of its own clock.
     - 3.491 to 9.825, recovery included
     - low at least 100 ns
   * - ``trig_in`` (AA23)
     - two flops on ``clk_core``, then a rising-edge detector
     - 4.560 to 5.501
     - high at least two core clocks (21.7 ns), low at least two core
       clocks before the next trigger
   * - ``irq_n`` (B10)
     - open drain. The pin is held at 0 and its output enable comes from
       one ``clk_core`` register (``irq`` in the register file), set one
       core clock after any IRQ_STATUS bit and its IRQ_ENABLE bit are both
       set
     - 2.649 to 3.352 from the register to the enable, plus 2.158 to 2.783
       for the enable buffer
     - low until every enabled status bit is cleared

``rst_n`` needs no minimum in the RTL, because a pulse that reaches a
synchronizer's clear holds that domain in reset for two of its own clocks
after the pulse ends. We ask for 100 ns so that no pulse can be lost on its
way to one domain and not another. The paths to the eight flops differ by
6.3 ns, and the device's minimum clear pulse was not available. After
``rst_n`` rises the domains leave reset in this order:

.. list-table::
   :header-rows: 1

   * - Domain
     - Released after ``rst_n`` rises, with LOCK high
   * - Receive, each card
     - two clocks of that card, if its clock runs
   * - Core (``rst_device_core``, registers)
     - two core clocks. The register port answers only from the release
       of ``rst_core``, so an access before then gets the error word or
       has its write dropped
   * - Core units (``rst_core``)
     - 34 core clocks, 0.37 us, because of the 31-clock stretch
   * - Eigen
     - 31 core clocks after the core units, then two eigen clocks, about
       0.74 us

``trig_in`` is sampled once per core clock, so a level shorter than one
period (10.85 ns) plus the flop's setup and hold window can be missed. Two
core clocks high and two low guarantee one sample of each. The trigger is
taken three core clocks after the pin, and only while a capture is armed.

``irq_n`` goes low within two core clocks of an enabled event plus 6.1 ns
and the clock network. After a write that clears the last enabled bit
(IRQ_STATUS or IRQ_ENABLE), the pin is released four to six core clocks
after the 32nd rising SCLK edge of the data word (request synchronizer,
registered commit, status register, interrupt register) plus the same
6.1 ns, at most about 74 ns with the assumed clock network. The board's
pull-up then takes the pin high at its own rate, so a master that reads
``irq_n`` again right after the clear must allow for both.

The output enable is driven straight from the ``irq`` register, so it
cannot glitch. When one enabled bit is cleared in the same clock as
another is set, the pin stays low without a gap, and an edge-triggered
input on the master sees one falling edge per assertion.
