Dursley-SPS integration notes
=============================

Dursley-SPS is delivered as a complete chip, ``dursley_chip``, with its own
pad ring, so integration is at the board and package. This document gives
the pad list, the supplies and the conditions that the board must meet. The
signal function and timing at each pad are in the Dursley-SPS interface
specification.

Pad list
--------

The ring has 18 pads on each side, 80 um wide on a 2,638 um die, with
corner cells and I/O fillers between them. Pads are listed in placement
order, west to east on the north and south sides and south to north on the
east and west sides.

=======  ===========================================================================
side     pads in order
=======  ===========================================================================
south    IOVSS, VDD, IOVDD, VSS, IOVSS, ``scan_en``, ``test_mode``, ``spi_sclk``,
         ``spi_cs_n``, ``clk_core``, ``spi_mosi``, ``spi_miso``, ``rst_n``, IOVDD,
         VDD, IOVSS, VSS, IOVDD
west     IOVSS, ``adc_data[0]``, ``adc_data[1]``, ``adc_data[2]``, VSS,
         ``adc_data[3]``, ``adc_data[4]``, ``adc_clk``, ``adc_frame``, IOVDD,
         ``adc_data[5]``, ``adc_data[6]``, ``adc_data[7]``, VDD, ``adc_data[8]``,
         ``adc_data[9]``, IOVSS, IOVDD
east     IOVSS, VDD, IOVDD, IOVSS, VSS, IOVDD, ``evt_ready``, ``evt_data[0]``,
         ``evt_data[1]``, ``evt_data[2]``, ``evt_data[3]``, ``evt_clk``,
         ``evt_valid``, ``evt_frame``, ``evt_data[4]``, ``evt_data[5]``,
         ``evt_data[6]``, ``evt_data[7]``
north    IOVSS, IOVDD, VDD, IOVSS, IOVDD, VSS, IOVSS, IOVDD, IOVSS, IOVDD, VDD,
         IOVSS, IOVDD, VSS, IOVSS, IOVDD, IOVSS, IOVDD
=======  ===========================================================================

Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``, rated
for the 10 pF board load. The core supply (VDD, VSS) is 1.2 V nominal and
comes in on six pads each. The I/O supply (IOVDD, IOVSS) is 3.3 V nominal on
14 pads each. The instance names are those of ``rtl/dursley_chip.sv``.

Board conditions
----------------

- ``clk_core`` runs at 115.2 MHz from the headstage oscillator before
  ``rst_n`` is released. ``adc_clk`` must run for at least two cycles after
  ``rst_n`` rises before samples are taken.
- ``scan_en`` and ``test_mode`` are tied low in operation.
- ``evt_ready`` may be tied high if the receiver never pauses.
- The SPI host runs at 20 MHz at most and leaves ``spi_cs_n`` high for at
  least 100 ns between transactions.

Test mode
---------

With ``test_mode`` high every register is clocked from ``clk_core`` and
resets come straight from ``rst_n``. With ``scan_en`` also high, eight scan
chains shift from ``adc_data[k]`` to ``evt_data[k]`` at up to 25 MHz. Each
chain holds 910 or 911 flops. A chain that starts with one of the
falling-edge digitizer registers delivers its bits one cycle before its
flop count, so the pattern length per chain is given by the flow's report
of the stitching and checked by ``make scan-shift``. Memory BIST is started
over SPI in functional mode.

Hand-off views
--------------

``make handoff`` writes the views of the finished chip to
``build/flow/handoff``, and ``make signoff`` builds them on its way.

==============================================  ==================================================
file                                            content
==============================================  ==================================================
``dursley_chip.gds``                            layout with seal ring and density fill
``dursley_chip.v``, ``dursley_chip.pg.v``       final netlist, without and with supply pins
``dursley_chip.lef``                            abstract of the die
``dursley_chip_<corner>.lib``                   timing model at the slow, typical and fast corners
``dursley_chip_<corner>.spef``                  extracted parasitics, one file a corner
``dursley_chip.func.sdc``, ``.shift.sdc``       constraints of each mode
==============================================  ==================================================

Each timing model is written in a session that loads only its own corner.

Design freeze
-------------

The RTL is frozen from commit 7e53f91. A later RTL change needs a reason
from a report, a review or a failing test.
