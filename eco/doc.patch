diff -ru /work/main/doc/interface.rst pt/doc/interface.rst
--- a/doc/interface.rst	2026-12-22 18:13:24.352548343 +0000
+++ b/doc/interface.rst	2026-12-22 20:53:57.683420147 +0000
@@ -110,20 +110,29 @@
 0x14       ``MEM_RDATA_LO``           RO      0x0         [31:0] bits 31 to 0 of the last word read
 0x15       ``MEM_RDATA_HI``           RO      0x0         [31:0] bits 63 to 32
 0x16       ``SWEEP``                  RO      0x0         [15:0] current sweep number
-0x17       ``BUILD``                  RO      W           [1:0] WINDOW_POSITIONS of this build, [11:8] METAL_REVISION, which
-                                                          reads 0 in release 1.2
+0x17       ``BUILD``                  RO      W, R        [1:0] WINDOW_POSITIONS of this build, [11:8] METAL_REVISION
 0x18       ``DETECTIONS``             RO      0x0         [15:0] detections, wrapping
-0x19       ``DROP_GAP``               RO      0x0         [15:0] records and detections dropped by a gap
-0x1A       ``DROP_LATE``              RO      0x0         [15:0] records dropped at the deadline
-0x1B       ``DROP_FULL``              RO      0x0         [15:0] detections dropped with the queue full
-0x1C       ``EVENTS``                 RO      0x0         [15:0] events written to the event FIFO
-0x1D       ``EVENT_DROPS``            RO      0x0         [15:0] events dropped with the FIFO full
+0x19       ``DROP_GAP``               RO      0x0         [15:0] records and detections dropped by a gap, holding
+0x1A       ``DROP_LATE``              RO      0x0         [15:0] records dropped at the deadline, holding
+0x1B       ``DROP_FULL``              RO      0x0         [15:0] detections dropped with the queue full, holding
+0x1C       ``EVENTS``                 RO      0x0         [15:0] events written to the event FIFO, wrapping
+0x1D       ``EVENT_DROPS``            RO      0x0         [15:0] events dropped with the FIFO full, holding
 0x20-0x2B  ``ENABLE_MAP``             RW      0xFFFFFFFF  bit b of word w enables channel 32w+b
 =========  =========================  ======  ==========  =====================================================================
 
-The counters are cleared by a chip reset only. ``SORT_RESET`` and
-``ADC_RESET`` hold their reset while set. A change of ``ENABLE_MAP`` takes
-effect at the next frame and is a history gap.
+``DETECTIONS`` and ``EVENTS`` wrap from 0xFFFF to zero. The four loss
+counters (``DROP_GAP``, ``DROP_LATE``, ``DROP_FULL`` and ``EVENT_DROPS``)
+hold at 0xFFFF once their count reaches it, so that a host that polls slowly
+still sees that the losses passed the counter's range. ``DROP_GAP`` can add
+many records in one update, and such an update also stops at 0xFFFF. In
+release 1.2 the loss counters wrapped. A chip reset clears every counter,
+including one that holds at 0xFFFF, and nothing else clears them.
+
+METAL_REVISION (R) is set by tie cells that a change of metal alone can
+move. It reads 1 in release 1.3 and read 0 in release 1.2.
+
+``SORT_RESET`` and ``ADC_RESET`` hold their reset while set. A change of
+``ENABLE_MAP`` takes effect at the next frame and is a history gap.
 
 Host memory access
 ~~~~~~~~~~~~~~~~~~
diff -ru /work/main/doc/specification.rst pt/doc/specification.rst
--- a/doc/specification.rst	2026-12-22 18:20:52.096333925 +0000
+++ b/doc/specification.rst	2026-12-22 20:53:57.465526086 +0000
@@ -617,6 +617,17 @@
 only while the synchronized ``evt_ready`` is high. A sorter reset empties the
 FIFO and ends an event on the bus at once.
 
+Counters
+~~~~~~~~
+
+DETECTIONS counts every detection and EVENTS every event written to the
+event FIFO. Both wrap at 2\ :sup:`16`. The loss counters DROP_GAP,
+DROP_LATE, DROP_FULL and EVENT_DROPS hold at 0xFFFF instead, so that a host
+that polls slowly still sees that the losses passed the counter's range. A
+gap can drop every queued record at once, so DROP_GAP may add several
+hundred in one update, and that sum is also held at 0xFFFF. The loss
+counters wrapped in release 1.2. Only a chip reset clears the counters.
+
 Memories
 --------
 
