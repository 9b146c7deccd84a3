=============
Rebank record
=============

The reduced ASAP7 SRAM kit no longer has fakeram_256x128. Every 256 x 128 memory of the design is rebanked onto two fakeram_256x64 macros side by side in width. Both macros of a pair share address, chip enable, write enable and clock gate, and hold bits 63:0 (``u_low``) and 127:64 (``u_high``) of each entry. No bank select is added, so the capacity, the address map and the read latency of one cycle from registered address to registered data are unchanged. The other memories use shapes that the reduced kit keeps.

=======================  ===========================================================  ============  =================  ================
Memory                   Instances of the macro wrappers                              Logical size  Macros             Rebanked
=======================  ===========================================================  ============  =================  ================
lane error map (x4)      ``u_laneN/u_map/u_ram_low``, ``u_laneN/u_map/u_ram_high``    256 x 128     2 fakeram_256x64   yes, from 256x128
column pattern table     ``u_refgen/u_column_table/u_low``, ``.../u_high``            256 x 128     2 fakeram_256x64   yes, from 256x128
row pattern table        ``u_refgen/u_row_table/u_low``, ``.../u_high``               256 x 128     2 fakeram_256x64   yes, from 256x128
frame error map          ``u_frame_map/g_bank[0..3].u_bank``                          4 x 256 x 64  4 fakeram_256x64   no
block buffer (x4)        ``u_laneN/u_buffer/u_sram0``, ``u_laneN/u_buffer/u_sram1``   256 x 64      2 fakeram7_128x64  no
=======================  ===========================================================  ============  =================  ================

Each wrapper places the macro as ``u_macro`` behind one ICG clock gate enabled by the chip enable, which is held low while scan_en is high.

The design holds 24 macros: 16 in the lanes (8 fakeram7_128x64 and 8 fakeram_256x64) and 8 fakeram_256x64 in the top, against 18 in the plan before the withdrawal. The rebank adds six macros of 16.72 x 42 um, two in each lane and four in the top's strip.

Evidence
========

* The kit set-up script builds a run-time copy of the platform without any view of fakeram_256x128, and synthesis of a module that instantiates it fails on that copy (flow manual, Kit).
* The testbench checks every port-to-port latency of the specification cycle for cycle, including the capture and trigger latencies that the pattern-table read sits inside, and the realign loop of six cycles.
* Table writes staged from four APB words and read back, and a written zero read back as zero in every memory, are checked by the bench's tables and maps run with the project's plain-write macro models.
