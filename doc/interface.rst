Stylus position processor: interface
====================================

This document gives what is seen at the chip's pins and registers. Every
signal pad except the five TAP pads has a boundary register cell.

Pins
----

.. list-table::
   :header-rows: 1

   * - side
     - port
     - dir
     - function
     - test use
   * - west
     - ``afe_data[11:0]``
     - in
     - AFE sample, signed, on the rising edge of ``afe_clk``
     - ``afe_data[5:0]`` are scan in 0 to 5
   * - west
     - ``afe_frame``
     - in
     - marks line 0 of a sweep
     - scan enable
   * - west
     - ``afe_clk``
     - in
     - AFE word clock, 66.67 MHz
     - scan clock of the ``afe_clk`` registers
   * - west
     - ``afe_ctl_clk``
     - out
     - ``core_clk`` divided by 8, free-running
     - scan out 0
   * - west
     - ``afe_ctl_data``, ``afe_ctl_strobe``
     - out
     - AFE control word, launched on the falling edge of ``afe_ctl_clk``
     - scan out 1 and 2
   * - north
     - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``
     - in
     - SPI slave, mode 0, up to 8 MHz
     -
   * - north
     - ``spi_miso``
     - out, tristate
     - driven while ``spi_cs_n`` is low and the core is out of reset
     - scan out 3
   * - north
     - ``host_irq``
     - out
     - interrupt, active high
     - scan out 4
   * - north
     - ``gpio[3:0]``
     - inout
     - general purpose
     - ``gpio[0]`` is scan out 5
   * - east
     - ``core_clk``
     - in
     - 133.33 MHz
     - scan clock
   * - east
     - ``rst_n``
     - in
     - chip reset, active low, asynchronous
     -
   * - east
     - ``test_mode``
     - in
     - 0 in use; 1 with the SCAN instruction selects scan
     -
   * - east
     - ``tck``, ``tms``, ``tdi``, ``trst_n``, ``tdo``
     - in, out
     - IEEE 1149.1 TAP
     -

SPI frame
---------

SPI works in mode 0: the host drives ``spi_mosi`` while ``spi_sck`` is low and
the chip samples it on the rising edge; the chip changes ``spi_miso`` after the
falling edge, and it is valid 40 ns after that edge. Bits go most significant
first. A frame starts with ``spi_cs_n`` falling and carries an 8-bit command
(bit 7 set for a write, bits 6:0 the address) and then 32 data bits.

Each phase of ``spi_sck`` lasts at least 40 ns. A write takes effect when its
32nd data bit has been sampled, and later bits of the frame are ignored. A frame
that ends early writes nothing. After ``rst_n`` rises the chip must see
``spi_cs_n`` high before a frame starts, so a frame that was already running
when reset ended is ignored as a whole. A read copies the register when the 8th command bit has
been sampled and shifts it out from the next falling edge. While ``spi_cs_n``
stays low after the first 32 data bits, a read goes on with the same address, so
a burst of reads of ``REPORT_DATA`` empties the report FIFO word by word. A
word is popped at the rising edge of its first bit, so a frame that ends right
after a whole word loses nothing and a frame that ends right after the command
pops nothing.

Registers
---------

.. include:: units/registers.rst

Reports
-------

.. include:: units/reports.rst

TAP
---

.. include:: units/tap_interface.rst
