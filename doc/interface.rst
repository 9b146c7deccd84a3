=========
Interface
=========

This document gives what is seen at the ports and registers of ``frx_top`` and ``frx_lane``. Timing and latencies are in the specification, Latencies section.

Top ports
=========

========================  ====  =====  =========  ============================================
Port                      Dir   Width  Clock      Function
========================  ====  =====  =========  ============================================
clk_char                  in    1                 character clock, 900 ps
rst_char_n                in    1      async      reset of the clk_char domain, active low
phy_lane<n>_char          in    18     clk_char   character of lane n (n = 0 to 3)
phy_lane<n>_valid         in    1      clk_char   character valid of lane n
cap_data                  out   64     clk_char   capture record
cap_valid                 out   1      clk_char   capture record valid
cap_ready                 in    1      clk_char   capture sink ready
trig_out                  out   8      clk_char   selected event pulses
pclk                      in    1                 APB clock, 10 ns
preset_n                  in    1      async      reset of the APB slave, active low
apb_paddr                 in    16     pclk       byte address (bits 1:0 ignored)
apb_psel                  in    1      pclk       select
apb_penable               in    1      pclk       access phase
apb_pwrite                in    1      pclk       write
apb_pwdata                in    32     pclk       write data
apb_prdata                out   32     pclk       read data, registered
apb_pready                out   1      pclk       ready, registered
apb_pslverr               out   1      pclk       error, registered, valid with apb_pready
scan_en                   in    1      static     scan shift enable, low in mode func
scan_in                   in    21     per chain  scan chain inputs
scan_out                  out   21     per chain  scan chain outputs
========================  ====  =====  =========  ============================================

Scan chains 4n to 4n+3 run through lane n, chains 16 to 19 through the top's clk_char registers and chain 20 through its pclk registers.

The capture port follows valid and ready. cap_data and cap_valid come from registers, and cap_ready is only registered inside. The PHY inputs have no flow control. The APB slave follows AMBA APB with wait states (PREADY) and error responses (PSLVERR), for 32-bit accesses only. If preset_n is first sampled low at pclk edge P, apb_pready can still rise up to edge P + 1, and it is low from edge P + 2 until it rises again.

Address map
===========

==================  ========================  =========================================
Byte address        Region                    Access
==================  ========================  =========================================
16'h0000 to 1FFF    lane 0 window             lane map and lane registers
16'h2000 to 3FFF    lane 1 window
16'h4000 to 5FFF    lane 2 window
16'h6000 to 7FFF    lane 3 window
16'h8000 to 9FFF    frame map                 read only
16'hA000 to AFFF    column pattern table      read and write while ref_enable is clear
16'hB000 to BFFF    row pattern table         read and write while ref_enable is clear
16'hC000 to C03F    top registers
16'hF000            bridge status             read only, answered in pclk
==================  ========================  =========================================

Other addresses read as zero and ignore writes, without an error, and so do writes to read-only registers and maps. Unused addresses inside the lane windows and the top register block need clk_char, so like every access there they end with PSLVERR while that domain is in reset or clearing.

A lane window holds the lane map at byte offsets 0 to 16'h0FFF and the lane registers from 16'h1000. The lane bus takes the word address (byte offset divided by 4), so the map is words 0 to 1023 and the registers start at word 16'h400. Map word 4b + p holds counters 2p (bits 15:0) and 2p + 1 (bits 31:16) of bin b. The map is read only over the bus.

Frame map word w (0 to 1023) is read as two APB words at 16'h8000 + 8w (tiles 0 to 3 of the word, tile i in bits 8i+7:8i) and 16'h8000 + 8w + 4 (tiles 4 to 7).

Pattern table entry e (0 to 255) is at 16'hA000 + 16e (column) or 16'hB000 + 16e (row). APB word k (0 to 3) of the entry is bits 32k+31:32k. Pixel i of an entry is bits 32i+31:32i, so entry e holds the pixels of columns (or lines) 4e to 4e + 3.

Top registers
=============

Offsets are from 16'hC000. Every counter is 32 bits, saturates, and is cleared by reset and by clear_counters. Reserved bits read as zero and ignore writes. CTRL, COMPARE_MASK and TILE may be written while comparing, and each pixel word is compared and counted under either the old or the new value.

=======  ===============  ====  ===========  =================================================
Offset   Register         Type  Reset        Fields
=======  ===============  ====  ===========  =================================================
16'h00   CTRL             rw    0            0 align_enable, 1 ref_enable, 3:2 capture_source
                                             (0 off, 1 aligned words, 2 mismatches, 3 packets),
                                             5:4 pixel_op (0 column XOR row, 1 column, 2 row)
16'h04   COMMAND          wo    0            0 frame_map_clear, 1 clear_counters (read as 0)
16'h08   STATUS           ro                 0 aligned, 4:1 lane locked, 5 frame map clearing,
                                             6 map overrun (sticky, cleared by clear_counters)
16'h0C   COMPARE_MASK     rw    3FFFFFFF     bits of each pixel that are compared
16'h10   TILE             rw    00000F00     1:0 tile_w (width 16 << tile_w), 4:2 tile_h
                                             (height 1 << tile_h, 0 to 6), 15:8 map_pitch
16'h14   TRIG_SELECT      rw    0            field i (bits 4i+3:4i) selects trig_out[i]
16'h18   MISMATCH_PIXELS  ro                 mismatched pixels
16'h1C   COMPARED_WORDS   ro                 compared pixel words
16'h20   FAULT_WORDS      ro                 aligned words with lane_fault on any lane
16'h24   ALIGN_COUNT      ro                 times alignment was reached
16'h28   LOCKSTEP_ERRORS  ro                 lockstep errors
16'h2C   CAPTURE_DROPS    ro                 records dropped at a full FIFO
16'h30   PACKETS          ro                 DATA packets
16'h34   FORMAT_ERRORS    ro                 parser restarts on a format error
16'h38   FRAMES           ro                 FRAME headers
=======  ===============  ====  ===========  =================================================

Trigger events
--------------

======  ==========================================================
Select  Event
======  ==========================================================
0       none (trig_out[i] stays low)
1       a compared pixel word with a mismatch
2       FRAME re-aim
3       LINE re-aim
4       an aligned word with lane_fault on any lane
5       alignment reached
6       alignment lost
7       capture record dropped
8       DATA packet header
9-12    lane 0 to 3 lock lost (lane_event bit 6)
13      lockstep error
14      a corrected codeword on any lane (lane_event bit 3)
15      frame map overrun
======  ==========================================================

A mismatch event leaves trig_out 8 cycles after its pixel word is aligned, and FRAME and LINE events leave with the same timing. Lane events (selects 9 to 12 and 14) leave trig_out three cycles after the lane's output register. Each other event leaves trig_out one cycle after the register in which its unit raises it.

Bridge status
-------------

Bit 0 is high when the clk_char domain is out of reset and its reset clear sweep has ended. It is the pclk-synchronized state, so it changes a few pclk cycles after the clk_char side.

Lane ports
==========

================  ====  =====  ==============================================================
Port              Dir   Width  Function
================  ====  =====  ==============================================================
clk_char          in    1      character clock
rst_n             in    1      synchronous reset from the top's distribution, active low
phy_char          in    18     PHY character
phy_valid         in    1      PHY character valid
lane_data         out   16     corrected, descrambled payload character
lane_valid        out   1      lane_data valid
lane_sb_start     out   1      first payload character of a super-block
lane_fault        out   1      character touched by an uncorrectable codeword
lane_sb_seen      out   1      pulse: a marker starting a buffered super-block was accepted
lane_locked       out   1      lane is Locked
lane_block_done   out   1      pulse: a block's corrections are complete
lane_event        out   8      event pulses (specification, lane events)
align_read        in    1      read one character this cycle, common to all lanes
align_clear       in    1      empty the buffer and restart writing at the next marker
reg_valid         in    1      register bus request, one cycle
reg_write         in    1      request is a write
reg_addr          in    11     word address
reg_wdata         in    32     write data
reg_ready         out   1      pulse: the request is done
reg_rdata         out   32     read data, valid with reg_ready
scan_en           in    1      scan shift enable
scan_in           in    4      scan chain inputs
scan_out          out   4      scan chain outputs
================  ====  =====  ==============================================================

The register bus has one request outstanding. The master holds reg_write, reg_addr and reg_wdata from its reg_valid pulse until reg_ready, and never sends reg_valid before the previous reg_ready. A register access answers within 4 cycles and a map read within 16.

Lane registers
==============

Word addresses on the lane bus. Counters are 32 bits, saturate, and are cleared by reset and by clear_totals. Reserved bits read as zero and ignore writes.

=======  ===============  ====  =====  =====================================================
Word     Register         Type  Reset  Fields
=======  ===============  ====  =====  =====================================================
16'h400  LANE_CTRL        rw    0      0 map_enable, 4:1 bin_shift (bin of 256 << bin_shift
                                       cycles)
16'h401  LANE_COMMAND     wo    0      0 map_clear, 1 clear_totals (read as 0)
16'h402  LANE_STATUS      ro           0 locked, 1 map clearing, 9:2 open bin, 10 buffer
                                       writing
16'h403  CORRECTED_BYTES  ro           corrected symbols
16'h404  EVENT_TOTAL0     ro           event 0 total; words 16'h405 to 16'h40B hold events
                                       1 to 7
=======  ===============  ====  =====  =====================================================

Other lane words read as zero.

Requests that meet
==================

Wherever two requests can meet on one address or resource, the outcome is as follows.

* Frame map read against the comparator. A read returns every count of mismatches that reached the comparator result stage before the read was taken, including counts still in the coalescing register or in a write-back. Mismatches in the same cycle or later may or may not be included.
* Frame map re-entry. A word that the comparator enters again before its write-back lands keeps every count, in order.
* Frame map during a clear. Reads during a commanded clear end with PSLVERR. Mismatches during the clear are not counted in the map. After the clear every tile reads zero.
* Lane map open bin. A read of the open bin returns the stored value of that entry, which is zero after a clear, and never the live counters. A read in the cycle in which the bin closes returns either the old or the new entry.
* Lane map during a clear. Reads end with PSLVERR while the lane shows map clearing. Events during the clear are not counted.
* Table staging. Writes of words 0 to 2 of an entry go to a staging register shared by both tables. A write of word 3 writes the entry with the staged words and clears nothing, so a second write of word 3 writes the same staged words again. Reads return the stored entry and never the staging register. rst_char_n leaves the staging register undefined.
* Table access while the generator runs. Any table read or write with ref_enable set ends with PSLVERR and changes nothing.
* Accesses during reset. An access that needs clk_char and starts while rst_char_n is low, or during the reset clear sweep, ends with PSLVERR and changes nothing. The bridge status register answers at all times while preset_n is high.
* A reset during a transfer. If rst_char_n falls while a transfer is in flight, the access ends with PSLVERR if the clk_char side had not answered it when its reset took effect (five clk_char edges after rst_char_n is first sampled low). An answer at least one pclk period earlier ends OKAY, and a later one can end either way. Either way a write may have taken effect, and the reset then clears it everywhere but in the pattern tables. If preset_n falls, the slave drops the access, and the clk_char side finishes or drops a write that it has already taken.
* Counter clear against an increment. clear_counters wins: a counter increment in the same cycle is lost.
