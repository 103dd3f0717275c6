Dursley-SPS interface
=====================

This document gives everything that is seen at the pins and through the
registers of ``dursley_chip``. The function behind it is in the Dursley-SPS
specification.

Ports
-----

==============  =====  ======  ==============  =================================================================
port            dir    width   clock           function
==============  =====  ======  ==============  =================================================================
``clk_core``    in     1       own             core clock, 115.2 MHz (25 MHz in scan shift)
``rst_n``       in     1       async           chip reset, active low
``adc_clk``     in     1       own             forwarded digitizer clock, 11.52 MHz
``adc_frame``   in     1       ``adc_clk`` ↓   high with channel 0 of each sweep
``adc_data``    in     10      ``adc_clk`` ↓   sample, two's complement; bits 7 to 0 are scan inputs in test
``spi_sclk``    in     1       own             SPI clock, up to 20 MHz, idles low
``spi_cs_n``    in     1       async           SPI select, active low
``spi_mosi``    in     1       ``spi_sclk`` ↑  SPI data in
``spi_miso``    out    1       ``spi_sclk`` ↑  SPI data out
``evt_clk``     out    1       own             forwarded event clock, ``clk_core``/4 (28.8 MHz, 50% duty)
``evt_frame``   out    1       ``evt_clk`` ↑   high with the first byte of an event
``evt_valid``   out    1       ``evt_clk`` ↑   high with every byte of an event
``evt_data``    out    8       ``evt_clk`` ↑   event byte; scan outputs in test
``evt_ready``   in     1       async           receiver ready; low pauses the bus between events
``scan_en``     in     1       static          scan shift enable
``test_mode``   in     1       static          test mode: every register on ``clk_core``
==============  =====  ======  ==============  =================================================================

Inputs on ``adc_clk`` are sampled on its falling edge, with an input delay of
0 to 35 ns from the rising edge. SPI inputs and outputs have 0 to 25 ns
against ``spi_sclk``. Event outputs change after a rising edge of ``evt_clk``,
are valid no later than 19.1 ns after it (output delay 15.6 ns) and are
sampled by the receiver on the next rising edge.
Outputs drive 10 pF. ``scan_en`` and ``test_mode`` must be low in functional
operation.

Digitizer bus
-------------

One sample arrives in each ``adc_clk`` cycle, channel 0 first, with
``adc_frame`` high on channel 0 only. Samples are taken only after
``INIT_DONE`` and while the port is not in reset (``ADC_RESET`` low); the
first sweep then starts at the next frame. After ``rst_n`` or ``ADC_RESET``
is released, the port ignores the samples captured on the first two falling
edges of ``adc_clk``, and also on the third when the release comes too close
to the first edge for the synchronizer. It takes every later sample. The port counts as stopped after 64 core cycles without a
sample.

SPI
---

SPI runs in mode 0 (``spi_sclk`` idles low). A transaction starts when
``spi_cs_n`` falls. MOSI is sampled on each rising edge, most significant bit
first. MISO is launched on rising edges: the bit that the host samples on
rising edge n+1 is launched on rising edge n. ``spi_cs_n`` must stay high for
at least 100 ns between transactions.

=========  ==========================================================================================
frame      bits (rising edges)
=========  ==========================================================================================
write      1 to 8 command ``1aaaaaaa`` (``a`` = register address), 9 to 40 data bit 31 to bit 0
read       1 to 8 command ``0aaaaaaa``, 9 to 16 turnaround (MOSI ignored), 17 to 48 data bit 31 to
           bit 0 on MISO
=========  ==========================================================================================

A write takes effect in the core within 8 core cycles of edge 40, even if
``spi_cs_n`` rises right after it. Bits after edge 40 of a write, or after
edge 48 of a read, are ignored. MISO is low outside the data bits. A
transaction cut short by ``spi_cs_n`` has no effect. A transaction during
which ``rst_n`` was low is ignored to its end, even if ``rst_n`` rises while
``spi_cs_n`` is still low.

While the core is in chip reset or its initialization pass has not ended,
a write is discarded and a read returns zero. During a sorter reset the
registers work normally.

Registers
---------

All registers are 32 bits wide. Unlisted bits read zero and ignore writes.
A read of an unlisted address returns zero, and a write to it is ignored.

=========  =========================  ======  ==========  =====================================================================
address    name                       access  reset       fields
=========  =========================  ======  ==========  =====================================================================
0x00       ``ID``                     RO      0x44535053  chip identifier
0x01       ``CONTROL``                RW      0x0         [0] SORT_RESET, [1] ADC_RESET, [2] SUPERVISOR_ENABLE
0x02       ``COMMAND``                WO      0x0         [0] BASIS_SWAP, [1] BIST_START, [2] MEM_READ, [3] MEM_WRITE; each
                                                          bit is a request when written 1; reads zero
0x03       ``STATUS``                 RO      0x0         [0] INIT_DONE, [1] BIST_BUSY, [2] BIST_DONE, [3] MEM_BUSY,
                                                          [4] MEM_ERROR, [5] BASIS_BANK, [6] SWAP_PENDING, [7] ADC_RUNNING,
                                                          [8] HISTORY_VALID, [25:16] BIST_FAIL
0x04       ``THRESHOLD``              RW      24          [7:0] threshold multiple, two fractional bits
0x05       ``THRESHOLD_MIN``          RW      256         [15:0] threshold floor in output steps
0x06       ``REFRACTORY``             RW      2           [3:0] R, sweeps
0x07       ``COEF_B0``                RW      5407        [15:0] signed, 14 fractional bits
0x08       ``COEF_B1``                RW      0           [15:0]
0x09       ``COEF_B2``                RW      -5407       [15:0]
0x0A       ``COEF_A1``                RW      -19661      [15:0]
0x0B       ``COEF_A2``                RW      5734        [15:0]
0x0C       ``SHIFTS``                 RW      0x468       [3:0] FEATURE_SHIFT, [7:4] TEMPLATE_SHIFT, [10:8] MOVE_SHIFT
0x0D       ``ACCEPT_LIMIT``           RW      400         [14:0]
0x0E       ``MERGE_LIMIT``            RW      100         [14:0]
0x0F       ``SPLIT_LIMIT``            RW      200         [7:0]
0x10       ``SUPERVISOR_INTERVAL``    RW      256         [15:0] cycles from a visit's start to the next, 256 at least
0x11       ``MEM_ADDR``               RW      0x0         [8:0] word, [13:12] target: 0 to 2 centroid bank, 3 basis
0x12       ``MEM_WDATA_LO``           RW      0x0         [31:0] bits 31 to 0 of the word to write
0x13       ``MEM_WDATA_HI``           RW      0x0         [31:0] bits 63 to 32
0x14       ``MEM_RDATA_LO``           RO      0x0         [31:0] bits 31 to 0 of the last word read
0x15       ``MEM_RDATA_HI``           RO      0x0         [31:0] bits 63 to 32
0x16       ``SWEEP``                  RO      0x0         [15:0] current sweep number
0x17       ``BUILD``                  RO      W, L, R     [1:0] WINDOW_POSITIONS of this build, [7:4] LAYER_REVISION,
                                                          [11:8] METAL_REVISION
0x18       ``DETECTIONS``             RO      0x0         [15:0] detections, wrapping
0x19       ``DROP_GAP``               RO      0x0         [15:0] records and detections dropped by a gap, holding
0x1A       ``DROP_LATE``              RO      0x0         [15:0] records dropped at the deadline, holding
0x1B       ``DROP_FULL``              RO      0x0         [15:0] detections dropped with the queue full, holding
0x1C       ``EVENTS``                 RO      0x0         [15:0] events written to the event FIFO, wrapping
0x1D       ``EVENT_DROPS``            RO      0x0         [15:0] events dropped with the FIFO full, holding
0x20-0x2B  ``ENABLE_MAP``             RW      0xFFFFFFFF  bit b of word w enables channel 32w+b
=========  =========================  ======  ==========  =====================================================================

``DETECTIONS`` and ``EVENTS`` wrap from 0xFFFF to zero. The four loss
counters (``DROP_GAP``, ``DROP_LATE``, ``DROP_FULL`` and ``EVENT_DROPS``)
hold at 0xFFFF once their count reaches it, so that a host that polls slowly
still sees that the losses passed the counter's range. ``DROP_GAP`` can add
many records in one update, and such an update also stops at 0xFFFF. In
releases 1.0 to 1.2 the loss counters wrapped. A chip reset clears every counter,
including one that holds at 0xFFFF, and nothing else clears them.

``LAYER_REVISION`` (L) counts the revisions of the full mask set. It reads
3 in revision D (release 4.0), 2 in revision C (release 3.0), 1 in revision
B (release 2.0) and 0 in releases 1.0 to 1.3. ``METAL_REVISION`` (R) is set
by tie cells that a change of metal alone can move, and starts again at 0
with each layer revision. It reads 0 in revisions D, C and B, 1 in release
1.3 and 0 in releases 1.0 to 1.2.
A host identifies a die by the two fields together.

``SORT_RESET`` and ``ADC_RESET`` hold their reset while set. A change of
``ENABLE_MAP`` takes effect at the next frame and is a history gap. Only a map
that differs from the one in force at a frame is a change.

``HISTORY_VALID`` is clear from the start of a gap or a stop until channel 383
of sweep v+15 is taken, where v is the first sweep that starts at a frame after
it, and is then set.

Host memory access
~~~~~~~~~~~~~~~~~~

The host reads and writes one 64-bit word of a centroid bank or of the basis
at a time. It sets ``MEM_ADDR`` (and the write data), then writes
``MEM_READ`` or ``MEM_WRITE`` to ``COMMAND``. ``MEM_BUSY`` is set until the
access is done, and a read's word is then in ``MEM_RDATA``. A basis address
is 32*bank + word, and ``MEM_ADDR`` bits [8:6] are ignored for it. A request is refused, with ``MEM_ERROR`` set until the
next request, when it is made during BIST, while ``MEM_BUSY`` is set, when it writes the active basis bank, when
``MEM_READ`` and ``MEM_WRITE`` are written together, or when it comes in the
same write as ``BIST_START``. A write to a
centroid unit of a live site changes the sorting at once, so the host
normally loads centroids with ``SORT_RESET`` set.

``BASIS_SWAP`` sets ``SWAP_PENDING``. The swap takes effect between records,
``BASIS_BANK`` then changes and ``SWAP_PENDING`` clears. With no record in the
array, the swap takes effect at once.

``BIST_START`` starts memory BIST, which holds the sorter reset. When
``BIST_DONE`` is set, ``BIST_FAIL`` has one bit per macro: [0] filter, [1] to
[3] history 0 to 2, [4] to [6] centroid 0 to 2, [7] basis, [8] queue,
[9] events. A start during a run is ignored. ``BIST_DONE`` stays set until
the next ``BIST_START`` or chip reset. BIST leaves ``BASIS_BANK`` and
``SWAP_PENDING`` as they were.

Events
------

===========  ==================================================
bits         field
===========  ==================================================
[47:32]      trough sweep p
[31:23]      peak channel c
[22:14]      site of the unit
[13:12]      unit index in its site
[11]         unsorted
[10]         seeded
[9:0]        min(d_min, 1023)
===========  ==================================================

Byte 0 (bits 47 to 40) goes first, with ``evt_frame`` high. The six bytes of
an event go out in consecutive ``evt_clk`` cycles with ``evt_valid`` high.
The transmitter starts an event only while ``evt_ready``, synchronized, is
high, so at most one event begins after ``evt_ready`` falls. While no byte is
sent, ``evt_valid``, ``evt_frame`` and ``evt_data`` are low.

Where requests meet
-------------------

===================================  ===================================================================================
case                                 outcome
===================================  ===================================================================================
classifier, host and supervisor at   The classifier wins. From its first candidate read to its write-back no host or
the centroid banks                   supervisor write is granted to any bank. The host wins over the supervisor. A
                                     supervisor pair whose first write was granted completes first: classification and
                                     host wait for it (two cycles at most). A host or classifier write to the visited
                                     site before the supervisor's first write discards the visit.
array and host at the basis          The array wins. A host write to the inactive bank waits for a free cycle, at most
                                     one record time.
basis swap requested mid-record      Pending until the record's last basis read, then the bank changes before the next
                                     record starts.
``BASIS_SWAP`` with ``MEM_READ`` or  The memory request is done first, on the banks as they were before the swap.
``MEM_WRITE`` in one write
filter, array and overlap stage at   The filter write wins. Array reads and residue writes wait one cycle. Neither reads
the history banks                    a word that the other is writing in the same cycle.
sorter reset alone, mid-traffic      Queue, array, classifier, supervisor, event FIFO and transmitter clear. An event
                                     on the bus stops at once. Queued records are counted in ``DROP_GAP``, and a record
                                     already in the array is dropped without a count. A supervisor pair whose first
                                     write was granted completes. Registers, counters and SRAM contents stay. After
                                     release the front end restarts at the next frame and the history is invalid for 16
                                     sweeps. A register access in the first cycle after release completes normally.
digitizer port reset alone           Samples are ignored while it is set. It is a gap. Sorting of records already
                                     started ends normally. Registers stay.
SPI reset alone (``spi_cs_n`` high)  The bit counter, command and shift register clear. A write completed before it
                                     still takes effect. Core registers stay.
chip reset mid-traffic               Everything clears and initialization runs again. The SPI transaction in progress
                                     is ignored to its end.
SPI transaction with the core in     Writes are discarded and reads return zero.
reset
event FIFO full with ``evt_ready``   New events are dropped and counted in ``EVENT_DROPS``. Sorting goes on, and events
low                                  already in the FIFO are sent in order once ``evt_ready`` rises.
===================================  ===================================================================================
