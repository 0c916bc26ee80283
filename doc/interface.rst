Indri-FEQ interface
===================

Indri-FEQ has 46 signal pads. Inputs use ``sg13g2_IOPadIn`` and outputs
``sg13g2_IOPadOut16mA``. Times are at the pads.

Ports
-----

============== ===== ====== ===================================================
port           dir   side   function
============== ===== ====== ===================================================
clk            in    south  core clock, 103 MHz (southwest corner)
rst_n          in    south  chip reset, active low, asynchronous
ig_clk         in    west   link clock from the line DSP, clk / 2.2 to clk / 2.06 (46.8 to 50 MHz)
ig_data[11:0]  in    west   ingress data, DDR
ig_valid       in    west   ingress word valid
ig_frame       in    west   ingress word is a burst header
eg_clk         out   east   forwarded link clock
eg_data[7:0]   out   east   egress data, DDR
eg_valid       out   east   egress word valid
eg_line[2:0]   out   east   line of the egress word
eg_frame       out   east   first word of a symbol
spi_sclk       in    north  SPI clock, up to 25 MHz, runs only inside frames
spi_cs_n       in    north  SPI chip select, active low
spi_mosi       in    north  SPI data in
spi_miso       out   north  SPI data out
jtag_tck       in    north  JTAG clock, up to 10 MHz
jtag_tms       in    north  JTAG mode select
jtag_tdi       in    north  JTAG data in
jtag_tdo       out   north  JTAG data out
jtag_trst_n    in    north  TAP reset, active low
test_mode      in    north  test mode, 0 in functional use
scan_en        in    north  scan shift enable, 0 in functional use
scan_in[1:0]   in    north  scan chain inputs
scan_out[1:0]  out   north  scan chain outputs
============== ===== ====== ===================================================

Ingress
-------

A link cycle carries one 24-bit word on ``ig_data``: bits 23:12 in the half
cycle after a rising edge of ``ig_clk`` (captured on the falling edge) and
bits 11:0 in the half cycle after the falling edge (captured on the next
rising edge). ``ig_valid`` and ``ig_frame`` hold for the whole link cycle.
Input delay is 0 to 4.5 ns after the launching edge.

A burst is one symbol of one line: a header word with ``ig_frame`` high,
then N tone words for tones 0 to N-1, each with ``ig_valid`` high and
``ig_frame`` low. A header needs only ``ig_frame``, and ``ig_valid`` is
ignored with it. Gaps (``ig_valid`` low) may occur anywhere. A line sends
at most one burst per symbol period (250 us), and the chip does not check
this. Faster traffic can overflow the ingress FIFO, which then loses words
without a count or an error bit (specification, Sizes and margins).

============ ====== ========================================================
word         bits   content
============ ====== ========================================================
header       23     swap flag
header       22:15  0
header       14:12  line
header       11:10  0
header       9:0    N - 1 (N = 1 to 1,024 tones)
tone         23:12  X_I, two's complement
tone         11:0   X_Q, two's complement
============ ====== ========================================================

A burst ends after its N-th tone or at the next header, whichever is first.
A burst is dropped, and DROP_COUNT counts it, when its line is not enabled,
its line's sweep bit is set (LINE_STATUS), its line's swap is not done, or
BIST runs. Swap done is clear from a swap header until every tone of that
swap, its completion included, has been written, so a header that cuts its
own line's swap symbol is dropped too. After any reset that covers the link
domain, words are ignored until the first header.

Egress
------

Each ``eg_clk`` cycle carries one 16-bit word: bits 7:0 on ``eg_data`` in
the half cycle after a rising edge of ``eg_clk`` and bits 15:8 in the half
cycle after the falling edge. ``eg_valid``, ``eg_line`` and ``eg_frame``
hold for the whole cycle. Data is valid from 4.0 ns before each edge of
``eg_clk`` that follows its launch. ``eg_clk`` is ``ig_clk`` forwarded.

In test mode ``eg_clk`` is stopped and the falling-edge half of each data
pin is held at zero, so ``eg_data``, ``eg_valid``, ``eg_line`` and
``eg_frame`` change only after rising edges of the scan clock, once per
tester cycle. ``eg_data`` then shows the rising-edge register, the low byte
XORed with the falling-edge register, so an egress word cannot be read on
the pins in test mode; the falling-edge registers stay on the scan chains
and are observed through them. ``make test-mode-outputs`` drives the chip
in test mode with SPI traffic, two bursts, JTAG shifts and scan patterns,
and finds the egress pins and ``jtag_tdo`` changing only after rising edges
(on the RTL: 1,098, 200, 400, 8 and 86 changes on ``eg_data``,
``eg_valid``, ``eg_line``, ``eg_frame`` and ``jtag_tdo``); on the frozen RTL
it finds 664 changes of ``eg_data`` and 86 of ``jtag_tdo`` after falling
edges. The final netlist gives more changes (1,839, 393, 955, 206 and 88 on
commits 08c8b0b, b4cac3c, 3d63a15 and eebe781), since its scan patterns shift random data through the
chains and so into the egress registers, while the RTL has no chains. With
the scan patterns left out of a scratch copy of the bench, the RTL and that
netlist gave the same counts (174 egress words; 1,070, 192, 384, 4 and 54
changes).

The decoded bits of one symbol are packed in decode order into 16-bit
words, the first bit in bit 0. The last word is padded with zeros. The first
word of a symbol has ``eg_frame`` high, and every word carries its line in
``eg_line``. Symbols leave whole and in the order their bursts arrived; a
symbol with no data bits sends no word. Between words ``eg_valid``,
``eg_data``, ``eg_line`` and ``eg_frame`` are low.

SPI
---

The SPI slave samples ``spi_mosi`` on rising edges of ``spi_sclk`` and
updates ``spi_miso`` after rising edges; the host samples ``spi_miso`` on
the next rising edge. Bits go most significant first. A frame starts with
``spi_cs_n`` falling while ``spi_sclk`` is low. Between frames ``spi_cs_n``
stays high for at least half an ``spi_sclk`` period (20 ns at 25 MHz).

============ ========= =====================================================
frame        edges     content
============ ========= =====================================================
write        40        command {0, address[6:0]}, then data[31:0]
read         48        command {1, address[6:0]}, 8 turnaround edges, then data
============ ========= =====================================================

A write takes effect after its 40th edge; a frame with fewer edges writes
nothing, and edges after the 40th are ignored. In a read, ``spi_miso``
carries data bit 31-k from rising edge 16+k, so the host samples it at edge
17+k. The register is read between edges 8 and 16. ``spi_miso`` is low
outside the data bits. ``spi_cs_n`` must stay high while ``rst_n`` is low.

Registers
---------

Registers are 32 bits wide. Unlisted bits read 0 and ignore writes. Writes
to unlisted addresses are ignored, and reads return 0.

======= ============ ==== ========== ==========================================
address name         type reset      fields
======= ============ ==== ========== ==========================================
0x00    ID           RO   0x49465101 design identifier
0x01    CONTROL      RW   0x00000444 0 DATAPATH reset, 1 LINK reset, 2 LMS enable, 7:4 LMS_SHIFT, 11:8 SNR_SHIFT
0x02    LINE_ENABLE  RW   0          7:0 enable per line
0x03    LINE_STATUS  RO   0x0100FF00 7:0 sweep running, 15:8 swap done, 23:16 active bank (1 = B), 24 pipeline empty, 25 BIST running
0x04    START_COEF   RW   0x40000000 31:16 W_I, 15:0 W_Q written by the sweep
0x05    DROP_COUNT   RW   0          15:0 dropped bursts, saturating; any write clears it
0x06    ERROR        W1C  0          0 HOST_BUSY, 1 HOST_REFUSED
0x08    HOST_ADDR    RW   0          12:10 line, 9:0 tone
0x09    HOST_WDATA   RW   0          coefficient {W_I, W_Q}, or table entry in 15:0 {b[3:0], g[11:0]}
0x0A    HOST_CMD     WO   -          2:0 command, reads 0
0x0B    HOST_STATUS  RO   0          0 busy, 1 ready
0x0C    HOST_RDATA   RO   0          result of the last read command, 31:16 read 0 after an SNR or table read
0x10-17 SNR_SUM      RO   0          25:0 SNR sum of line (address - 0x10)
======= ============ ==== ========== ==========================================

Host commands (HOST_CMD):

===== ====================== ===================================================
code  command                effect
===== ====================== ===================================================
1     coefficient write      HOST_WDATA to the coefficient of HOST_ADDR
2     coefficient read       coefficient of HOST_ADDR to HOST_RDATA
3     SNR read               SNR average of HOST_ADDR to HOST_RDATA[15:0]
4     table write            HOST_WDATA[15:0] to the shadow entry of HOST_ADDR
5     active table read      active entry of HOST_ADDR to HOST_RDATA[15:0]
6     shadow table read      shadow entry of HOST_ADDR to HOST_RDATA[15:0]
7     shadow table fill      HOST_WDATA[15:0] to all 1,024 shadow entries of the line of HOST_ADDR
===== ====================== ===================================================

A command sets busy and clears ready. A read clears busy and sets ready
when HOST_RDATA holds its result, and a write or fill clears busy when it
has been written. A fill takes 1,024 free slots, about 2,100 core cycles on
an idle pipeline. A command written while busy is ignored and sets
ERROR.HOST_BUSY. A command written while the datapath is in reset or BIST
runs is ignored and sets ERROR.HOST_REFUSED. Setting CONTROL.DATAPATH ends
the command in flight. Busy then clears without ready, a write in flight
may or may not land, and a fill may be left part done. Other codes do
nothing. A table write waits for the line's swap done (it stays busy until
then), and so does a table read. A coefficient or SNR read returns its
result at most 40 core cycles after the end of its SPI frame, and reading
HOST_RDATA leaves ready set. Code 0 does nothing and sets no error. A
command that is both refused and busy sets only HOST_REFUSED. The order of
host accesses against traffic is given in the specification.

Writing LINE_ENABLE with a bit newly set starts that line's sweep, and a bit
cleared stops the line at its next header. The line's sweep bit in
LINE_STATUS is set from that write until the sweep's last write, also while
the sweep waits for its turn behind another line's sweep, a swap completion
or a BIST run, and the line's bursts are dropped for all that time.
CONTROL.DATAPATH and CONTROL.LINK hold their resets while set. The link
domain leaves a register reset within 8 link cycles after the end of the
SPI frame that clears the bit, and the first header after that is received.

Reset timing
------------

After ``rst_n`` rises, the core leaves reset at the second rising edge of
``clk`` and the link domain at the second rising edge of ``ig_clk``. A
header captured at the third rising ``ig_clk`` edge or later is received,
and an SPI frame may start 100 ns after ``rst_n`` rises.

JTAG
----

The TAP follows IEEE 1149.1, with a 4-bit instruction register that
captures 0001 and resets to IDCODE. In functional use ``jtag_tdo`` changes
on falling edges of ``jtag_tck``; in test mode it comes straight from the
TAP's rising-edge shift bit and changes after rising edges, so that the 50 ns
shift cycle leaves the output pads a whole cycle. The tester samples the
same bit on the next rising edge either way. ``jtag_tdo`` is low outside the
Shift-DR and Shift-IR states.

====== =========== ====== =====================================================
code   instruction length data register
====== =========== ====== =====================================================
0001   IDCODE      32     0x1F4ED001
1000   BIST_START  1      a 1 at Update-DR requests a run
1001   BIST_STATUS 16     0 running, 1 done, 2 start refused, 3 pass, 15:4 fail per macro
1010   BIST_LOG    204    per macro k, bits 17k+16 : 17k = {fail, address[9:0], bit[5:0]}
1111   BYPASS      1      bypass
others BYPASS      1      bypass
====== =========== ====== =====================================================

BIST_STATUS and BIST_LOG are captured at Capture-DR and shifted out least
significant bit first. Both read 0 before the first run and after
``rst_n``, and a macro that did not fail logs 0. Done, pass and start
refused hold until the next run starts. A request while a run goes on is
ignored. A request is held from the rising ``jtag_tck`` edge that leaves
Update-DR to the next rising edge. If ``jtag_tck`` stops in Run-Test/Idle
after a request and ``rst_n`` releases while the request is held, it counts
as already seen and starts no run. Macro numbers:
0-3 u_coef0-3, 4 u_tab_a0, 5 u_tab_a1, 6 u_tab_b0, 7 u_tab_b1, 8 u_snr0,
9 u_snr1, 10 u_surv, 11 u_delay. The address of a 256-word macro uses bits
7:0, and its bit field gives the bit within its word.
