==========================================
Bench, coverage and mutants at both levels
==========================================

Sign-off's function checks were run with ``--only bench,coverage,mutants`` on the RTL of both levels, the lane tested where it stands inside the top's bench (``dut.u_lane0`` to ``dut.u_lane3``). The bench now has twelve runs, which take 14.4 s together at 0.9 ns in the top's run and 13.6 s in the lane's (``rtl_simulation_s``, 9.8 s and 8.3 s with the eleven runs before). After an unused declaration was removed, bench-only runs top_final and lane_final passed all twelve runs again in 13.1 s and 15.4 s, the spread coming from the load of the machine.

=========  =======  ===========  =====================================  ==================================
Level      Bench    Coverage     Mutants (all, control)                 Bench change that followed
=========  =======  ===========  =====================================  ==================================
frx_top    pass     pass         25 of 30 (need 26), pass               table entry 2 uncorrectable, two
                                                                        roots in one Chien group
frx_top    pass     pass         pass, pass                             none
frx_lane   pass     pass         25 of 30, pass                         all-ones second root value
frx_lane   pass     pass         25 of 30, pass                         second root at every group offset
frx_lane   pass     pass         pass, pass                             none
frx_top    pass     pass         27 of 30, 18 of 20                     trigger cycles, format errors,
                                                                        overrun, scan_en, better tests
frx_lane   pass     pass         26 of 30, 16 of 20                     the same
frx_top    pass     pass         27 of 30, 19 of 20                     none
frx_lane   pass     pass         27 of 30, 19 of 20                     none
=========  =======  ===========  =====================================  ==================================

The first draw at the top left five survivors, two of which needed a better test. A stuck clear on correction table entry 2 (tag 0, codeword 2) survived because no uncorrectable codeword ever landed there, and a lost second root at the last position of a 16-symbol Chien group survived because no codeword had two errors inside one group. At the lane level a stuck bit of the second root's value survived twice: first because the random error values left that bit clear, then because the stuck term is one of sixteen selection terms and only offset 15 was tried. The correction run now places, in every lane, a second root with an all-ones value at each offset 1 to 15.

The draw before this change (runs top_before and lane_before) caught 27 of 30 and 18 of 20 at the top, with one more proved equivalent, and 26 of 30 and 16 of 20 at the lane, with one proved equivalent and one set aside. The bench then gained the ``triggers`` run and checks in tables_maps and resets, and the draw was repeated (runs top and lane). The RTL was not edited, so the draw is the same except where a proof ends differently.

==========================  ===============  ===============  ===============  ===============
Figure                      top, before      top, after       lane, before     lane, after
==========================  ===============  ===============  ===============  ===============
lines covered               99.26%           99.67%           99.07%           99.63%
branches covered            98.51%           99.15%           97.95%           98.97%
mutants caught, all         27 of 30         27 of 30         26 of 30         27 of 30
mutants caught, control     18 of 20         19 of 20         16 of 20         19 of 20
==========================  ===============  ===============  ===============  ===============

The miss-count mutant of the lane (5) was proved equivalent in lane_before but its proof did not finish in lane, so it counts as a survivor there and the Chien flush mutant (31), which replaced it in lane_before, was not drawn. A private copy of the RTL with that mutant fails the triggers run (lane 1 reads EVENT_TOTAL3 4 and CORRECTED_BYTES 5, one more than expected, and its corrected trigger pulses without an event).

=====  ======  ======================================================  ===============================================  ======================
Level  Number  Mutant                                                  Test added                                       After
=====  ======  ======================================================  ===============================================  ======================
top    107     ``map_pitch != 0`` stuck at 1 in ``beyond_rows``        tables_maps: a zero pitch with mismatches on     caught by tables_maps
                                                                       line 1030, counted in word 0
lane   31      ``flush`` stuck at 0 in the Chien ``result_valid``      triggers: each lane loses lock at one of the     not drawn, own copy
                                                                       cycles -1 to 2 around the end of a codeword's
                                                                       search
lane   96      bit 5 of a lane map counter's restart value             tables_maps: all eight counters of every closed  caught by resets
                                                                       bin summed against the event totals
lane   109     the lane map's marker-miss counter never counts         tables_maps: a marker miss, an extra marker, an  caught by tables_maps
                                                                       invalid character and holes in the map traffic
lane   104     ``rst_n`` stuck at 0 in the lane map's counter 4        tables_maps: uncorrectable codewords in closed   caught by tables_maps
                                                                       bins, resets: map words read after a reset
                                                                       that came with counts in the open bin
lane   29      bit 1 of the buffer occupancy ``stored + 1``            triggers: overflows after a lock loss with no    caught by triggers
                                                                       reads and after one with reads behind it, both
                                                                       held to one lock-lost latency
=====  ======  ======================================================  ===============================================  ======================

The occupancy mutant makes the buffer overflow two characters early when writing starts from empty, so against a latency learned there it shows only after a history of reads and holes, where the error it has built up differs. The specification fixes which character overflows but not the cycle of the lock-lost event that follows, which is why the bench learns that latency.

Survivors that remain are listed here with the reason no test catches them.

==================================================  =====  =================================================================
Survivor                                            Level  Reason
==================================================  =====  =================================================================
syndrome bank gate ``~rst_n`` stuck at 0 (11)       top    equivalent: the bank has no reset, its gate's reset opening only
                                                           clocks it during reset, and every bank bit is loaded at the
                                                           handover before feed_valid, which is reset, presents it
solver identity pipe read from stage 3 (20)         top    equivalent: the tag and codeword at the pipe's input change only
                                                           at a shift (every 16 cycles), at the next block's handover (at
                                                           least 460 cycles after a feed) or at a flush, which also clears
                                                           the valid pipe, so stage 3 and stage 7 hold the same value
                                                           whenever out_valid is high
capture drop counter gate ``~full`` stuck at 1      top    equivalent: a full counter clocked again takes the saturated sum,
(25)                                                       which is all ones, so the enable only saves power
aligner ``read_count`` bit 6 inverted (94)          top    equivalent: the next count's bit 6 toggles every cycle, so step j
                                                           of a block reads j at odd j and j xor 64 at even j, the end test
                                                           compares with 501, which is odd, and 501 xor 64 is odd as well,
                                                           and the count is set at every block start
lane miss count, one bit of the +1 (5)              lane   equivalent, and proved so in lane_before: on a miss the count
                                                           steps 0, 3, 2 in place of 0, 1, 2, so it reads 2 after exactly
                                                           two consecutive misses in both, and a hit or lock loss clears it
lane totals saturation, ``g_total[1].full`` (3)     lane   not equivalent, but the marker-miss total saturates only after
                                                           2^32 misses, at most one per super-block, which no run can reach
``ev_uncorrectable`` reset in the decoder (9)       lane   equivalent under the specification's reset: result_valid falls in
                                                           the first reset cycle, because select_valid has a reset, so the
                                                           pulse is low from the second reset cycle on, and every lane reset
                                                           lasts at least 64 cycles
``fetch`` stuck at 0 for ``fetch_wrap`` (91)        lane   not reachable through the aligner: the fetch and write pointers
                                                           are only compared for equality, and with a wrong wrap bit they
                                                           differ only when the buffer is empty after 256 words or holds 256
                                                           words, but a block is read only after every lane has decoded it,
                                                           so the latest lane still holds the next block while it is read
                                                           and never runs empty. A reader at the lane's own port that
                                                           empties the buffer would show it
==================================================  =====  =================================================================

Gate-level simulation from random starts later found a bench fault in the video run: its columns from 1024 wrap onto column entries 0 to 11, while only entries 0 to 7 were loaded, so the bench and the memories disagreed on unwritten entries. All eleven runs passed from two random starts on the RTL after the bench loaded 16 entries.

The first form of the scan_en part of tables_maps read the lane maps and the frame map back right after scan_en fell. It passed on the RTL, where scan_en only opens the clock gates and holds the macro enables low, and failed in sign-off's gate-level run of the final netlist of T13 (run gatesim_top, 23 of 24 items), because the stitched chains shift every flop while scan_en is high::

    fail final/test=tables_maps: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: MISMATCH cycle 135904: capture record 97dd07f32d7fc91f while capture is off

The bench now stops judging the outputs when scan_en rises, resets both domains after it falls and reads the pattern tables, which no reset clears. The maps are cleared by the reset's sweep, so their contents across scan_en are not seen at the ports. With that change the bench passed on the RTL and the gate-level runs passed on the synthesized and final netlists of T13 (run gs2, 16 and 24 items). The draw was repeated on the changed bench (runs lane_v2 and top_v2).

=========================  ===============  ===============
Figure                     top_v2           lane_v2
=========================  ===============  ===============
lines covered              99.67%           99.63%
branches covered           99.15%           98.97%
mutants caught, all        27 of 30         28 of 30
mutants caught, control    19 of 20         19 of 20
=========================  ===============  ===============

In lane_v2 the miss-count mutant (5) was proved equivalent again, and the survivors are 3, 9 and 91 of the table above. In top_v2 they are 11, 20, 25 and 94, with 10 proved equivalent.

After S12 the re-lock and trigger check that the triggers run repeats after each lock loss was made one task. A bench-only run of the top on the RTL (run refactor) then passed all twelve runs. Coverage, mutants and the gate-level runs were not repeated on that form of the bench, whose checks are unchanged.
