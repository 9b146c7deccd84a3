=============
Design review
=============

The plan was reviewed against the requirements before design work, by reading concrete cases through it: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. A second reading of the plan added cases 13 to 17, and a reading of the compact outline of release 1.1 added cases 18 and 19. Cases 20 to 22 are faults found in the design of release 1.1 and mended in release 1.2. Each row gives the failing case, its severity, the fix in this design, and the test or run that covers it. Runs are testbench runs (``+test=NAME``) unless a flow stage or sign-off check is named.

=====  =========================================================  ========  ============================================================  =======================================
Case   Failing case                                               Severity  Fix                                                           Covered by
=====  =========================================================  ========  ============================================================  =======================================
1      A solid mismatch region 32 pixels wide hits one frame map  high      One coalescing word register with deltas, eight tiles a       tables_maps (solid regions at the
       word for 16 cycles, and a read and a write per update                word, banks by word index mod 4, tiles at least 16 pixels     minimum tile width, reads of the busy
       on a single-port bank lose half the increments                       wide                                                          bank during it)
2      A 10-bit lane register address cannot reach both the map   medium    11-bit word address, map at 0 to 16'h3FF, registers from      tables_maps (bin 255 counters 6 and 7,
       (1024 words) and the lane registers                                  16'h400                                                       then each lane's status)
3      A throughput figure over elapsed time counts markers,      medium    18 bits times the characters accepted per lane in a window    workload (FIGURE lane_gbps)
       parity and pipeline fill and reads 19 Gb/s                           of whole super-blocks, and the run fails on any missing
                                                                            payload character
4      A fixed read release reads a late lane's block before its  high      lane_block_done credits per lane and one common align_read,   holes (holes in the latest lane inside
       corrections exist when phy_valid has holes                           holes bounded at 32 per super-block                           two-error blocks, and past the bound)
5      The kit's fakeram_256x64 model ORs writes, so clears and   high      Plain-write models of both shapes, named under every level's  tables_maps (a written zero reads back
       count updates go wrong                                               macro entries                                                 as zero in every memory)
6      A register behind a closed clock gate misses its           medium    The clock-gate wrapper is open while its local reset is       four-state simulation after reset,
       synchronous reset                                                    asserted                                                      gate-level runs from random starts
7      Ungated SRAMs at 4.5 mW each exceed the top's share of     high      SRAM clocks gated by chip enable, drop split 0.6% lane and    sign-off power and ir at both levels
       the IR-drop budget                                                   1.9% top, bumps derived from the workload's power density
8      A block buffer read and write fall on one port every       medium    Reads fetched ahead into a holding queue, writes never wait   skew (all four write-to-read phases)
       fourth cycle when the distance is 3 mod 4
9      A 32-bit table write without a write mask destroys the     medium    128-bit staging from four APB words, access only while the    tables_maps (staging, read-back,
       other 96 bits of the entry                                           generator is stopped, otherwise PSLVERR                       PSLVERR while running)
10     A response formed in the cycle of the request has no time  medium    apb_prdata, apb_pready and apb_pslverr come from registers    setup in mode func at SS, the early
       left inside 5.0 ns in and 5.0 ns out                                                                                               constraint check
11     0.085 um2 an instance underestimates an XOR-heavy lane     low       Lanes planned at about 145 x 66 um, outline fixed from the    first synthesis and placement
                                                                            first synthesis                                               (runs/)
12     An 8-bit tile count saturates within one frame and only    low       A clear command for each map on the register bus              tables_maps (clear in mid-traffic)
       reset can clear it
13     A packet that spans a super-block boundary, or a header    high      The first word of every super-block is a packet header, the   realign (lock in mid-stream), correction
       with three byte errors, leaves the parser misaligned                 parser restarts there, a faulty header discards to the next   (three-error header)
       while every lane stays locked                                        super-block
14     A lane_block_done in flight during align_clear leaves a    high      The lane discards decodes in progress on align_clear and      realign (realignment with traffic and
       false credit, and a late lane's block leaves uncorrected             never sends their pulses, and the aligner ignores the pulses  errors, no correctable error at
                                                                            sent before the lanes received the clear                      cap_data)
15     A damaged SR leaves the descrambler unseeded for a         high      Once locked, markers are placed by count and the descrambler  realign (damaged SR, false SR at a data
       super-block group, and a false SR reseeds it mid-block               reseeds at the expected position, extra markers are counted   position)
                                                                            and processed as data
16     The top's IR-drop run has no load for the four lanes       high      The top's power and ir checks take each lane's power from     sign-off power and ir at the top, after
                                                                            the lane's own sign-off run, with its SRAM allowance          the lane's run (run S17: 0.67% on VDD)
17     The last frame map word of a frame stays in the            medium    Write-back on every re-aim and when comparison stops, and     tables_maps (mismatches in the last
       coalescing register when video stops                                 register-bus reads forwarded from the coalescing register     word, read after the stream stops)
18     The compact outline takes three quarters of its area from  medium    The frame map banks stand in pairs facing their logic, the    congestion check at placement on T16
       the strip's height, so the band under the 42 um macros                centre region widens to 150 um, the strip is one row          and T17 to T21, global routes of
       falls from 20.1 to 8.5 um while about 540 nets cross the              above the 5:1 minimum, hold repair uses delay cells and the   T20 to T24 after the clock tree, the
       innermost table column                                                lanes' scan enables run along the south row                   release build's global and detailed
                                                                                                                                           route (runs/)
19     The 5:1 outline has a fraction of a row of height slack:   low       The lane is 2,592 sites by 219 rows, derived on the grid,     the floorplan stage's slack line,
       at 220 rows the area goal leaves the lane 0.52 um short,             and the floorplan stage prints its height slack and stops     die_area_um2 goals of both levels in
       and at 219 rows only seven widths close                              on a negative one                                             the release build's sign-off runs
20     A lane locked to a false SR in mid-group expects SR where  high      A locked lane takes its group phase from an SR at an SSB      check_directed lock_phase on the RTL
       SSB comes. Misses and hits alternate, so it never drops              position when the last expected SR position held no SR        and on the final netlists
       lock and never descrambles in step
21     An align_enable write just before the late lane's marker:  high      The aligner drains for six cycles, exactly the pulses sent    check_directed align_drain on the RTL
       the lane restarts at that marker, its report falls in the            before the lanes received the clear                           and on the final netlists
       aligner's 16-cycle drain, and the lane overflows
22     A TILE write while comparing gives one pixel word the old  medium    The frame map takes tile_w, tile_h and map_pitch in the same  check_directed tile_write on the RTL
       tile_h and the new map_pitch, so it is counted in an                 stage                                                         and on the final netlists
       unrelated word or dropped as an overrun
=====  =========================================================  ========  ============================================================  =======================================
