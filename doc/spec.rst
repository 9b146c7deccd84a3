=======================================
Ketchum-FRX receive-and-compare core
=======================================

Ketchum-FRX is the FRL receive-and-compare core of an HDMI analyzer. It takes four lanes of 18-bit characters from the PHY at one character per lane per cycle of clk_char (900 ps, 1.111 GHz), decodes and corrects each lane, aligns the four lanes, rebuilds the video and packet streams, compares the video against a generated reference and reports errors through error maps, a capture stream and a trigger bus. Software reaches the configuration, status, pattern tables and maps over a 32-bit APB slave in the pclk domain (100 MHz).

The design is built on ASAP7 with the reduced SRAM kit, which has no fakeram_256x128. It is implemented at two levels. The partition ``frx_lane`` holds one lane's receive path and is hardened once and placed four times (``u_lane0`` to ``u_lane3``). The top ``frx_top`` holds the aligner, the rebuild stage, the reference generator, the comparator, the frame map, capture, trigger, the register bus and the APB bridge. The ports and registers are specified in the Interface document, and the results of the review of this plan are kept in the Design review document.

Link format
===========

Characters
----------

Each lane carries a stream of 18-bit characters. Bits 17:16 of a character are its type.

============  =========  ================================================
Bits 17:16    Type       Bits 15:0
============  =========  ================================================
01            data       16 payload bits, scrambled
10            control    control code: SSB is 16'hF00F, SR is 16'h0FF0
00, 11        invalid    none
============  =========  ================================================

A control character with any other code is invalid. Within a lane the PHY delivers characters in order, one per cycle of phy_valid. A cycle with phy_valid low carries no character (a hole).

Super-blocks
------------

A lane carries super-blocks of 2041 characters. Position 0 of a super-block holds a marker and positions 1 to 2040 hold four character blocks of 510 data characters. Super-blocks come in groups of four. The first super-block of a group starts with SR and the other three start with SSB, so an SR recurs every 8164 characters.

Position p (1 to 2040) holds character c = (p - 1) mod 510 of block k = (p - 1) / 510.

Scrambler
---------

The scrambler is additive and runs on a 16-bit state s. One step computes f = s[15] ^ s[4] ^ s[3] ^ s[2] and sets s to {s[14:0], f}, which is the maximal-length sequence of period 65535. The state is set to 16'hFFFF at every SR position. Each data position, in order, is scrambled with the current state (payload XOR s), after which the state advances by 16 steps. Markers neither use nor advance the state. Because the scrambler is additive, a corrupted character stays one corrupted character after descrambling.

Reed-Solomon code
-----------------

A character block holds 1020 bytes, which are four interleaved RS(255,251) codewords over GF(2^8) with p(x) = x^8 + x^4 + x^3 + x^2 + 1 (alpha = 8'h02) and generator g(x) = x^4 + 15x^3 + 54x^2 + 120x + 64, whose roots are alpha^0 to alpha^3. The code corrects up to two byte errors in each codeword. Parity covers the descrambled data.

Byte b (0 to 1019) of a block is bits 15:8 of character b / 2 when b is even and bits 7:0 when b is odd. It belongs to codeword b mod 4 as symbol j = b / 4. Even characters therefore carry codewords 0 (high byte) and 1 (low byte), and odd characters carry codewords 2 and 3, both at symbol j = c / 2. Symbols 0 to 250 are data and symbols 251 to 254 are parity, so characters 0 to 501 of a block carry payload and characters 502 to 509 carry parity. Symbol j is the coefficient of x^(254 - j), and the parity is the remainder of m(x) x^4 divided by g(x).

A super-block carries 4 x 502 = 2008 payload characters on each lane.

Striped stream
--------------

After alignment the four lanes carry one stream of 64-bit words. Word bits 16n+15:16n come from lane n, so character k of the stream travels on lane k mod 4. Each super-block carries 2008 words, 502 from each block.

Packets
-------

The striped stream carries packets of whole words. A packet is a header word followed by L payload words, where L is the header's length field. The first word of every super-block is a packet header, so a packet never crosses a super-block boundary and a transmitter pads the end of each super-block with FILL packets.

=========  ======  ============================================================
Type       Code    Function and fields
=========  ======  ============================================================
FILL       0       padding, payload discarded
VIDEO      1       L pixel words; bits 47:32 are the column x of the first pixel
LINE       2       start of line y (bits 31:16); L is 0
FRAME      3       start of frame, line 0; L is 0
BLANK      4       L blanking words, discarded
DATA       5       data packet: header and payload go to the packet stream
=========  ======  ============================================================

Bits 63:60 of a header hold the type and bits 59:48 the length L. A header with any other type code is a format error. A pixel word holds two 32-bit pixels, the pixel at column x in bits 31:0 and the pixel at x + 1 in bits 63:32, where x is even. Bit 0 of the x field of a VIDEO header is ignored. A pixel holds three 10-bit components in bits 29:0, and bits 31:30 are not compared by default.

Lane partition
==============

Every lane input is captured by a register and every lane output is driven by a register, scan and clock aside.

Input and lock
--------------

The input unit registers phy_char and phy_valid, classifies each character and tracks the super-block position. The lock state machine has three states.

* Search. The lane waits for a valid SR character. On SR it seeds the descrambler and enters Verify at position 0.
* Verify. The lane counts characters. If the character at the next position 0 (2041 characters after the SR) is SSB, the lane enters Locked. Otherwise it returns to Search, or starts Verify again if that character is an SR.
* Locked. lane_locked is high. Positions follow from the count alone. The character at each position 0 is taken as the marker that the group cadence expects, even if it is damaged, so the descrambler is reseeded at the expected SR position. There is one exception, for a lane that locked in the wrong group phase: an SR at a position where SSB is expected, when the last expected SR position of this lock held no SR, is taken as SR. The descrambler is reseeded there, the group cadence restarts from it, and it is not a marker miss. Any other position 0 that does not hold the expected marker is a marker miss. Three consecutive misses drop lock, and the character that drops lock does not start Verify, even if it is an SR. A marker code at a data position is counted as an extra marker and is processed as the data character that it corrupts.

While Locked, each character at a data position that is neither a data character nor a marker code is an invalid character and is processed as data from its bits 15:0, so the corrector can repair it. Holes are counted only while Locked, from each position 0. The lane drops lock when more than 32 holes fall between two position-0 characters (the hole that exceeds the bound is still counted as a hole), or when its buffer would overflow. A lane leaves Locked four cycles after the character that would overflow its buffer was at phy_char, so holes in the three cycles after that character are still counted. A lane that drops lock returns to Search, and the aligner realigns. phy_valid is ignored while the lane's reset is active.

Decode
------

The descrambler removes the scrambler from data positions. The syndrome unit accumulates S_i = c(alpha^i) for i = 0 to 3 for all four codewords, two bytes per cycle. At the end of a block the sixteen syndromes are handed to the solver one codeword at a time.

The solver finds an unnormalised error locator sigma(x) = sigma0 + sigma1 x + sigma2 x^2 and the error evaluator with one GF(2^8) inversion. With det = S1^2 + S0 S2:

* If every syndrome is zero, the codeword has no error.
* If det is not zero, sigma0 = det, sigma1 = S1 S2 + S0 S3 and sigma2 = S1 S3 + S2^2, and two errors are expected.
* If det is zero, S1 S3 + S2^2 is zero and S0 and S1 are not zero, then sigma0 = S0, sigma1 = S1, sigma2 = 0, and one error is expected.
* Otherwise the codeword is uncorrectable.

The evaluator is Omega0 = S0 sigma0 and Omega1 = S1 sigma0 + S0 sigma1. The solver forms A = Omega0 / sigma1 and B = Omega1 / sigma1, which needs the one inversion (sigma1 to the power 254, three levels of multiplies). The Chien search tests sigma(alpha^(j+1)) = 0 for each symbol j, CHIEN_WIDTH symbols per cycle, and the error value at a root is Y = A alpha^(254 - j) + B. A codeword is uncorrectable when the number of roots differs from the number of expected errors, and lane_fault is set on every character that carries one of its bytes (every even or every odd payload character of the block). For a codeword without error or an uncorrectable one, the search uses sigma(x) = 1, so it counts no root. A codeword with a root at a parity symbol is corrected as usual, although parity is never read.

CHIEN_WIDTH is a parameter of the Chien unit with a module default and no override. One codeword takes C = ceil(255 / CHIEN_WIDTH) cycles and a block takes 4C, which keeps pace with the link for every allowed width (4 to 16).

Decode latency
--------------

Let the last character of a block (c = 509) be at phy_char with phy_valid high in cycle t. The decode pipeline has these stages.

============================  ===============================
Stage                         Cycle that holds the character
============================  ===============================
input register                t + 1
position and class register   t + 2
descrambler register          t + 3
syndromes complete            t + 4
============================  ===============================

Codeword k (0 to 3) enters the solver in cycle t + 5 + kC. The solver has a latency of 8 cycles, the Chien search for codeword k runs in the C cycles that follow, and its corrections are in the correction table one cycle after its search ends. lane_block_done is then driven high for one cycle at the lane output in cycle t + L_dec, with L_dec = 15 + 4C. The design uses CHIEN_WIDTH = 16, so C = 16 and L_dec = 79.

Block buffer
------------

The buffer holds 1024 payload characters in two fakeram7_128x64 macros, four characters to a 64-bit word (character 4w + i in bits 16i+15:16i of word w, word w in macro w mod 2 at row w / 2). Markers and parity are not stored. A super-block writes 2008 characters, so every super-block starts at a word boundary. Writes never wait. Reads are fetched ahead into a holding queue, so align_read can take one character in every cycle.

Corrections are applied on read. A correction table holds, for four blocks in flight, up to two corrections (symbol and value) and an uncorrectable flag for each codeword. A character read at block position c has its high byte corrected by codeword (c mod 2) x 2 and its low byte by codeword (c mod 2) x 2 + 1, both at symbol c / 2.

After align_clear, after lock is lost and after reset, the buffer is emptied, and decodes in progress are discarded with their events and lane_block_done pulses. A block whose character 0 was not written is never decoded. Writing restarts at the next position 0 while locked, and lane_sb_seen pulses when that marker is accepted. The SSB that takes the lane from Verify to Locked is such a marker, so the first super-block written after lock starts with SSB. The buffer overflows when a character would be written while 1024 characters are stored, counting every character written and not yet read, including those in the packing register and the read queue. A read in the same cycle prevents the overflow. lane_sb_seen then pulses at every further marker that starts a super-block written into the buffer.

If align_read is high at the lane input in cycle u, the character is at lane_data with lane_valid high in cycle u + 3. A read of an empty buffer, and a read in flight when the buffer is emptied, leave lane_valid low. lane_sb_start is high with the first payload character of each super-block, and lane_fault is high with a character that an uncorrectable codeword touches.

Lane events and map
-------------------

The lane drives eight per-cycle event pulses on lane_event and counts them.

=====  ==================  =====================================================
Bit    Event               Pulse
=====  ==================  =====================================================
0      invalid             an invalid character at a data position while Locked
1      marker miss         a position 0 without the expected marker while Locked
2      extra marker        a marker code at a data position while Locked
3      corrected           a codeword with one or two corrected symbols
4      uncorrectable       an uncorrectable codeword
5      hole                a cycle with phy_valid low while Locked
6      lock lost           the lane leaves Locked
7      overflow            a character that would overflow the buffer
=====  ==================  =====================================================

The lane map keeps eight 16-bit saturating counters for each of 256 time bins in two fakeram_256x64 macros (counters 0 to 3 in one, 4 to 7 in the other, counter i in bits 16(i mod 4)+15:16(i mod 4)). The bin timer runs in every cycle in which map_enable is set and no clear runs. The open bin counts events for 256 << bin_shift cycles of the timer, and its counters are then written to the bin's entry in one write, the bin index advances (255 wraps to 0) and the counters restart from zero. While map_enable is clear, the open counters hold. An event counts in the bin that is open in the cycle before it leaves lane_event. After a bin_shift write the open bin closes at the first cycle at which its age is a whole multiple of the new length. A map clear, by reset or by command, writes zero to all 256 entries in 256 cycles and restarts at bin 0, and the map counts no event while it clears.

Top level
=========

Lane pipes
----------

Every lane output passes two registers before the aligner, and every lane input (align_read, align_clear, reg_valid, reg_write, reg_addr, reg_wdata and rst_n) is driven through two registers from its source. All four lanes have the same depth, so the position of a lane on the die never changes a latency.

Aligner
-------

The aligner aligns the lanes on super-block markers and drives one align_read to all four lanes. It acts as follows.

1. While align_enable is clear or any lane is not locked, the aligner is idle and not aligned.
2. It pulses align_clear to all lanes and clears its decode credits. For six cycles after the pulse it ignores lane_sb_seen and lane_block_done. These are exactly the pulses that the lanes sent before their buffers received the clear, three cycles after the pulse, so no pulse from before the clear is counted and the report of every marker written after it is. A marker that reaches a lane's buffer in the cycle of the clear is neither written nor reported.
3. It waits for lane_sb_seen from every lane. If some lane has not reported within 256 cycles of the first report (a report exactly 256 cycles later is in time), the aligner goes back to step 2 at once. Because the second attempt starts after every lane's marker of the same super-block, it succeeds whenever the skew between lanes is within the window of 256 characters.
4. Aligned. The aligner keeps one credit count per lane, incremented by lane_block_done. At the start of each block it waits until every lane has a credit, takes one credit from each and drives align_read for 502 consecutive cycles. The lanes therefore stay in lockstep, and a late block delays the stream instead of leaving uncorrected.

The aligner checks lockstep on every returned character: lane_valid, and lane_sb_start on the first character of each super-block, must agree on all four lanes. A lockstep error, a lane that drops lock or align_enable clearing ends alignment (each raises the alignment-lost event), the word in error and the words still in flight are dropped, and the aligner starts again from step 1. A lane that drops lock by marker misses or holes ends alignment before its emptied buffer reaches the aligner, so it raises no lockstep error. A lane that overflows can raise a lockstep error as well.

The skew window is 256 characters. Holes in one lane add to its skew, and the bound on holes (at most 32 between two markers) is part of that window. A block is read once every lane has decoded it, about L_dec + skew cycles after its last character reached the earliest lane, and by then the earliest lane has stored at most 502 + 256 + L_dec + 32 characters (869 with CHIEN_WIDTH = 16), which fits the 1024-character buffer.

The aligner registers the four returned characters as one word with its valid, super-block start and fault flags (the OR of the lanes' lane_fault).

Rebuild
-------

The rebuild stage parses packets from the aligned words. The first word of each super-block is taken as a header, whatever the parser expected (a packet still open there is a format error, and the new header is parsed), so the parser finds the packet boundary again within one super-block after alignment or a damaged header. After reset the parser discards words up to the first super-block start, and a packet cut off by realignment counts one format error. A header with an unknown type, a header with its fault flag set, or a packet that is still open when a super-block starts is a format error, and the parser discards words up to the next super-block. A word that both cuts off an open packet and is a bad header counts one format error.

The payload words of a LINE or FRAME header with a non-zero length are discarded. Its output register carries either a pixel word, a re-aim event (FRAME sets the position to column 0 of line 0, LINE to column 0 of line y, VIDEO to column x of the current line), a blanking word, or a packet-stream word (the header and payload of a DATA packet).

Reference generator
-------------------

The reference generator keeps the position (x, y) of the next pixel word. A re-aim event sets it, and each pixel word advances x by 2. The column x is a 16-bit count that wraps from 16'hFFFE to 0. Blanking words do not advance it. A slipped or repeated pixel therefore costs mismatches only up to the next VIDEO header. The expected pixel at (x, y) is built from the column table entry x / 4 (mod 256) and the row table entry y / 4 (mod 256), pixel x mod 4 and pixel y mod 4 of those entries, as column XOR row, column alone or row alone (pixel_op 0, 1 and 2, with 3 taken as 0). The position is (0, 0) after reset. ref_enable starts and stops table reads and comparison only. The generator's position follows re-aims and pixel words, and FRAME and LINE events fire, whether or not it is set. The pattern tables are not cleared by reset, so an entry is undefined until it is written.

The pipeline from the rebuild output to the comparator has five registers.

======================  =========================================================
Stage                   Content
======================  =========================================================
position                pixel word with its (x, y)
table address           column and row table addresses at the macros' pins
table data              both table entries, registered in the macros
expected pixels         two expected pixels
comparator input        received word, expected word and position
======================  =========================================================

A re-aim event at the rebuild output in cycle t sets the position used by any pixel word at the rebuild output in cycle t + 1 or later. The realign loop from a line or frame marker at the rebuild output to the first re-aimed reference at the comparator input is therefore six cycles (the marker cycle and five stages), within the limit of seven. A pattern-table read is one cycle from registered address to registered data, because the rebank adds no bank select.

Comparator
----------

The comparator takes one pixel word a cycle. A pixel mismatches when (received XOR expected) AND compare_mask is not zero. It counts compared words and mismatched pixels, and sends each word's mismatch flags and position to the frame map, capture and trigger.

Frame map
---------

The frame map keeps 8-bit saturating counts of mismatched pixels for tiles of 16 << tile_w pixels by 1 << tile_h lines. Tile (tx, ty) is counted in word w = ty x map_pitch + tx / 8, at byte tx mod 8, and words at or past 1024 are not counted. The map takes tile_w, tile_h and map_pitch in the same cycle for each pixel word, so a TILE write while comparing places every pixel word by either the old or the new value. Word w is row w / 4 of bank w mod 4, one fakeram_256x64 for each bank.

The map updates through one coalescing word register. It holds the index of the word that the comparator is in and the counts added since the word was entered. When the comparator leaves the word (a mismatch in another word, a re-aim event, or comparison stopping because ref_enable clears or alignment is lost), the word is written back by a read, a saturating add and a write on its bank. Comparison stops in the cycle in which alignment is lost, so aligned words that have not reached the comparator are captured and parsed but not compared. A register-bus read of a map word returns the stored counts plus, for the word in the coalescing register or in a write-back in progress, the counts not yet written. A read therefore includes every mismatch that reached the comparator before the read was taken. A word that is entered again before its write-back lands is merged in order, so no count is lost. Because a tile is at least 16 pixels wide, a bank sees at most one read and one write in 32 cycles of ordinary line traffic, and register-bus reads wait at most a few cycles. A write-back that finds its bank's engine still busy is dropped with its counts, pulses the overrun event and sets the sticky overrun status. A bank's engine takes a write-back in three cycles (read, add and write). A re-entry of its word that merges during an add or a write makes it add and write once more after that write. A write-back of another word of the bank that comes while the engine is busy is dropped. VIDEO packets of one or two pixel words that alternate between two words of one bank do this. A clear, by reset or by command, writes zero to all four banks in 256 cycles and drops the counts in the coalescing register.

Capture and trigger
-------------------

Capture builds 64-bit records from one source that capture_source selects: every aligned word (1), one record per mismatched pixel word (2), or every word of the packet stream (3). A capture_source write applies from one cycle to the next, so a word near the change can be captured by both sources or by neither. A mismatch record holds y in bits 63:48, x in bits 47:32, the mismatch flags of pixels 1 and 0 in bits 31:30, and in bits 29:0 the masked difference of pixel 0 if it mismatched, else of pixel 1. Records pass a 16-word FIFO to an output register with one skid entry, and cap_ready reaches only the output and skid registers. A record that arrives while the FIFO is full is dropped and counted, unless the FIFO passes a record on in the same cycle. A word is transferred in every cycle in which cap_valid and cap_ready are both high, and cap_valid never falls without a transfer.

trig_out[i] is the event that field i of trig_select names, registered. The events are listed with the trig_select register in the Interface document. FRAME and LINE events are taken at the comparator result stage, with the mismatch event, and lane events leave trig_out three cycles after the lane's output.

Register bus and APB bridge
---------------------------

The APB slave runs in pclk and has registered responses. Each access that needs clk_char crosses through a four-phase request and acknowledge handshake, with two-stage synchronizers on both sides, to the register bus master in clk_char. The master decodes the address and reaches the top registers, the pattern tables, the frame map and, through their pipes, each lane's registers and map over reg_valid, reg_write, reg_addr, reg_wdata, reg_ready and reg_rdata. A write takes effect in clk_char before its APB access ends. The bridge status register is answered in pclk without the handshake.

Pattern table entries are 128 bits and the macros have no write mask, so an entry is staged from four APB writes and written whole by the write of its last word. Tables are written and read only while ref_enable is clear. Otherwise the access ends with PSLVERR.

Memories and the rebank
=======================

Every SRAM sits behind a wrapper. The wrapper holds chip enable low while scan_en is high and gates the macro's clock with its chip enable through the clock-gate wrapper, so an idle macro draws no clock power. The reduced kit has no fakeram_256x128, so each 256 x 128 memory of the architecture is rebanked onto two fakeram_256x64 macros side by side in width (bits 63:0 and 127:64) on the same address, chip enable and write enable. No bank select is added, so capacity and read latency are unchanged.

=======================  ========  =============  ===================  ==============
Function                 Level     Logical size   Macros               Per instance
=======================  ========  =============  ===================  ==============
block buffer             frx_lane  256 x 64       fakeram7_128x64      2
lane error map           frx_lane  256 x 128      fakeram_256x64       2 (rebanked)
column pattern table     frx_top   256 x 128      fakeram_256x64       2 (rebanked)
row pattern table        frx_top   256 x 128      fakeram_256x64       2 (rebanked)
frame error map          frx_top   4 x 256 x 64   fakeram_256x64       4
=======================  ========  =============  ===================  ==============

The design has 24 macros, 16 in the lanes and 8 in the top. The kit's fakeram_256x64 model ORs each write into the array and fakeram7_128x64 ships no model, so the project uses its own plain-write models of both shapes in every simulation, and the testbench checks that a written zero reads back as zero in every memory.

Clocks, modes and resets
========================

=========  =====================  =========  ========  ==========================================
Clock      Port                   func       shift     Domain
=========  =====================  =========  ========  ==========================================
clk_char   clk_char (south)       0.900 ns   10 ns     the lanes and the top except the APB slave
pclk       pclk (west)            10 ns      10 ns     the APB slave and its side of the handshake
=========  =====================  =========  ========  ==========================================

The clocks are asynchronous. In mode shift, scan_en is high and every chain shifts at 100 MHz. Clock gates are ICG cells behind one wrapper, whose test enable is scan_en. Every functional flip-flop has a synchronous reset or none, because no ASAP7 scan flip-flop has an asynchronous reset, and the clock-gate wrapper is open while its local reset is asserted, so registers behind a closed gate still reset.

==========  ========  =======================================================================
Reset       Domain    Path
==========  ========  =======================================================================
rst_char_n  clk_char  three-stage synchronizer, then two distribution registers to every lane
                      (lane port rst_n) and to the top's units
preset_n    pclk      two-stage synchronizer
==========  ========  =======================================================================

rst_char_n resets every clk_char register that has a reset, including all configuration and status, and starts the clear sweeps of the four lane maps and the frame map (256 cycles). preset_n resets only the APB slave. Each side of the handshake receives the other domain's reset state through a two-stage synchronizer. How an APB access ends when either reset falls during it is given in the Interface document, under Requests that meet. An APB access that needs clk_char while that domain is in reset or in its reset clear sweep ends with PSLVERR, and the bridge status register shows that state.

The minimum reset lengths cover the synchronizers of both domains, the reset pipeline and the handshake.

==========  ===================  ==========================================================
Reset       Minimum low time     Reason
==========  ===================  ==========================================================
rst_char_n  64 clk_char cycles   three synchronizer stages, two distribution stages, the
                                 lane register, and two pclk cycles for the slave to see it
preset_n    4 pclk cycles        two synchronizer stages, and two clk_char synchronizer stages
==========  ===================  ==========================================================

If rst_char_n is sampled high first at clock edge E, the lanes accept phy characters from the cycle that ends at edge E + 6.

Size
====

The plan put about 24,000 cells in each lane and 16,000 in the top, 112,000 in all. With CHIEN_WIDTH at 16, its widest allowed value, the lane synthesizes to about 12,000 cells and about 15,100 once placed, half the plan, and the top to about 22,500 and 26,200. The design with its four lanes therefore holds about 86,700 placed cells. The lane is neither padded nor cut to the plan. The planned sizes that sign-off holds the levels to are 24,000 cells for the lane, twice its own count, and 32,000 for the top. The outline is fixed from the lane synthesized at the RTL freeze (section Floorplan), and the die area of each level is a sign-off goal.

=======================  ================  =================  =======  ================================================
Figure                   frx_lane          frx_top            Design   Source
=======================  ================  =================  =======  ================================================
first plan, cells        24,000            16,000             112,000  trial placement record
planned size, cells      24,000            32,000                      sign-off limits (``cells``)
synthesized cells        12,040            22,495             70,655   S42, S43 (``synth_cells``)
logic cells              11,288            20,655             65,807   S42, S43 (``logic_cells``, ``all_levels_cells``)
placed and routed cells  15,138            26,197             86,749   S42, S43 (``placed_cells``)
synthesis stage count    12,202            22,619             71,427   ``synth_cells.txt`` of the R18 and T35 netlists
die (um)                 139.968 x 59.130  579.312 x 116.370           floorplan stage, S42, S43
die area (um2)           8,276.31          67,414.54                   S42, S43 (``die_area_um2``)
die area goal (um2)      8,290             67,500                      sign-off limits, the top's own goal
=======================  ================  =================  =======  ================================================

S42 is the lane's sign-off on layout R18 and S43 the top's on layout T35, both of release 1.3. The design column counts the lane four times. Logic cells leave out buffers and ties, and placed cells leave out taps, decap and filler cells and the macros. The synthesis stage counts every instance of the flattened netlist, macros and the top's four lane instances included, and comes out 162 cells above sign-off's count in the lane and 124 above it in the top, a difference that was not traced. Sign-off's size check fails when the logic cells exceed one and a half times the planned size, so the lane may hold up to 36,000 and the top up to 48,000. The top's area goal of 67,500 um2 is its own, for the compact outline, and is tighter than the 76,650 um2 of the locked limits. S42 and S43 checked their levels against these planned sizes and area goals, and both levels meet them.

Release 1.1 keeps the lane's area and its 52% start and makes the lane taller and narrower, so that the top's 5:1 outline shrinks. The lane die is set on the placement grid of 0.054 um sites and 0.270 um rows. At 219 rows (59.130 um) the top's outline closes only for lanes of 2,590 to 2,596 sites, and 2,592 sites are used. At 220 rows (59.400 um) the area goal allows at most 2,584 sites, too few for the top. The core margin of 1.08 um (20 sites, 4 rows) stays as it was.

==============  =================  =======================================
Figure          frx_lane 1.1       Source
==============  =================  =======================================
die             2,592 x 219        sites by rows
die (um)        139.968 x 59.130   floorplan stage
die area (um2)  8,276.3            against the goal of 8,290
core (um)       137.808 x 56.970   floorplan stage
cells, macros   1,949.3 + 2,126.8  scan netlist (um2)
utilization     51.9%              start of 52%, held to within 0.5 points
==============  =================  =======================================

The figures are those of the floorplan log of R16, and S27 measured the same die and core. The floorplan stage stops when the die exceeds the area goal of the sign-off limits or the utilization leaves the start by more than 0.5 points.

Floorplan
=========

The outline is 5:1, with the PHY to the south and the capture-memory controller to the north. The four lanes stand in one row along the south edge in PHY lane order, lane 0 westmost, u_lane2 and u_lane3 mirrored so that their north pins face the die centre, above a thin row that holds the input buffers between the PHY ports and the lanes. A strip of the top runs along the north edge over the full width. The lanes route on M1 to M6, so a top-level net crosses a lane only on M7, and every east-west top-level route runs in the strip or in the south row.

The lane keeps the area of release 1.0 and is taller and narrower (section Size). The top's width is four lanes, three channels of 4.32 um, two side gaps of 2.16 um and two margins of 1.08 um, which is 579.312 um. Its core must hold the south row (4.32 um), a lane (59.13 um), a halo (2.16 um) and the strip (at least 48 um, the 42 um macros and their halos), 113.61 um in all. The 5:1 outline gives a core of 113.70 um, 421 rows and a fraction, so the core is 422 rows and the height slack is 0.33 um. The strip is raised by one row above that, to 48.6 um, because the global route of the placed top detoured through the south row at the 5:1 minimum (run record "The compact outline"). The die is 579.312 x 116.370 um (67,415 um2), 4.98:1, against 618.462 x 123.930 um (76,646 um2) in release 1.0.

===============  =====================  ====================================================
Region           Size                   Content
===============  =====================  ====================================================
die              579.3 x 116.4 um       outline, one row above 5:1
lane             140.0 x 59.1 um die    one lane, four in a row, channels of 3.8 to 4.0 um
south row        4.3 um                 input buffers between the phy ports and the lanes,
                                        the lanes' scan enables
north strip      48.6 um                pipes, aligner, rebuild, reference generator,
                                        comparator, frame map, capture, trigger, APB
===============  =====================  ====================================================

Each lane's signal pins stand on a 0.576 um pitch, and each pin leaves its lane on its own M5 track, straight through the strip or the south row. Every lane is therefore moved west from its nominal place, by less than one pin pitch, until its pins share one position on that pitch with the other lanes' (mirrored lanes included), and the top's M5 straps stand at nine pin pitches (5.184 um) midway between pin tracks. The channels then come to 4.03, 3.77 and 4.03 um instead of 4.32 um.

Inside a lane, data flows from the south pins through input and descrambler logic to the block buffer macros and on to the north pins, which stand toward the lane's east end. The two block buffer macros stand back to back, centred in the core east of the lane map and vertically in the middle, so that the decoder surrounds them. The lane map macros stand at the west edge, flush with the north side and away from the data path.

In the strip, the aligner sits at the centre where the four lane pipes meet, in a region of 150 um between the macro columns that also holds the rebuild stage, the reference generator, the comparator and the capture path. The four pattern-table macros stand west of it with their pins facing east, toward the reference generator. The four frame map banks stand east of it in two pairs, banks 0 and 1 with their pins facing east and banks 2 and 3 with their pins facing west, and the frame map's own logic stands in a region of 48 um between the pairs. The banks' ports are 64 bits wide and the frame map's link to the comparator and the register bus is narrow, so a bank column carries the ports of one other bank at most. The band under the macros is 8.7 um tall, against 20.1 um in release 1.0, and the east-west routes across the innermost table column share it with the tables' own nets.

The RTL is frozen at commit d0d5263, on which the lane was signed off, and the outline is fixed from that RTL's synthesized lane, with the dies given in section Size. From the freeze on, a change of the RTL needs a reason from a report, a review finding or a failing test, written in its commit.

Clocking
========

The top's clock tree starts at the strip's centre, drives each lane's clk_char pin and balances the top registers that face a lane against that lane's insertion delay, taken as the mean clock latency of the lane's registers, which the lane's views stage writes beside its timing models. The four lanes' branches are built alike, with the same buffers and about the same wire from the centre to every lane, so that the lanes arrive together at every corner. The SRAM clock pins are taken off the macro tree while the tree is built and hang on the register tree through their wrappers' clock gates, so a macro is never clocked well ahead of its registers. Every SRAM gate is sized to ICGx5, so that an SRAM clock pin is within the tree's 60 ps at SS. Clock wires are planned on M5. Flat timing across both levels, with each level's extracted parasitics, is the proof that the boundary holds.

Power
=====

The lane's grid ends on M6 with its power pins there. The top adds M7 straps over the lanes and an M8 and M9 mesh fed at bumps whose positions the integration notes state. The static IR-drop budget of 2.5% is split as 0.6% for the lane and 1.9% for the top, because the drop from the bumps through M9, M8 and M7 to the lane pins dominates. Sign-off adds 1.5 mW per SRAM macro to the macro's own Liberty energy, which is why every SRAM clock is gated by its chip enable. The top's drop is analysed with each lane loaded by the power of the lane's own sign-off run.

Latencies
=========

Every latency below is fixed, in cycles of clk_char, and the testbench checks each one cycle for cycle. C = ceil(255 / CHIEN_WIDTH) and L_dec = 15 + 4C.

==========================================================================  ===========================  ==================
From                                                                        To                           Cycles
==========================================================================  ===========================  ==================
rst_char_n sampled high (edge E)                                            first accepted character     6 (edge E + 6)
character at phy_char (events 0, 1, 2, 5, and 6 by marker misses or holes)  lane_event at the lane       3
character at phy_char that would overflow the buffer                        lane_event 7, then 6         5, then 6
last character of a block on the latest lane's phy                          lane_block_done at the lane  L_dec
lane_event 3 or 4 of codeword k                                             the block's lane_block_done  (3 - k) C
lane_block_done at the lane (the last credit)                               align_read at the lanes      5
align_read at the lane                                                      lane_data at the lane        3
lane_data at the lane                                                       aligned word                 3
aligned word                                                                cap_data, source 1           3
aligned word (packet-stream word)                                           cap_data, source 3           4
last character of a block on the latest lane's phy                          its first word on cap_data   L_dec + 14 (1)
rebuild output (pixel word)                                                 comparator input             5
re-aim at the rebuild output                                                first re-aimed comparison    6
aligned word (pixel word)                                                   trig_out (mismatch)          8
aligned word (pixel word)                                                   cap_data, source 2           10
==========================================================================  ===========================  ==================

(1) when the aligner is waiting for that block, that is, when the previous block's 502 reads have ended.

The mismatch trigger of a pixel word therefore leaves 5 cycles after the same word would leave on cap_data with capture_source 1, and its mismatch record 7 cycles after it. A lane's characters cross the top in the same number of cycles whichever lane it is.

Verification
============

The Python reference model (``model/``) covers the whole path at the transaction level, from encoded lane characters to capture records, map contents and trigger events, and generates the testbench's input cases (``tests/cases/``). The self-checking top-level testbench is written from this specification. Its sustained workload prints ``FIGURE lane_gbps``, which is 18 bits times the characters accepted per lane in a steady-state window of whole super-blocks, over the window's time at the bench's clock period. The run fails if any payload character of those super-blocks does not reach the rebuild stage in order, which the bench sees through capture source 1.
