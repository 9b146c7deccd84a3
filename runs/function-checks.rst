==========================================
Bench, coverage and mutants at both levels
==========================================

Sign-off's function checks were run with ``--only`` on the RTL of both levels, the lane tested where it stands inside the top's bench (``dut.u_lane0`` to ``dut.u_lane3``). The eleven bench runs take about 11 s together at 0.9 ns.

=========  =======  ===========  =====================================  ==================================
Level      Bench    Coverage     Mutants (all, control)                 Bench change that followed
=========  =======  ===========  =====================================  ==================================
frx_top    pass     pass         25 of 30 (need 26), pass               table entry 2 uncorrectable, two
                                                                        roots in one Chien group
frx_top    pass     pass         pass, pass                             none
frx_lane   pass     pass         25 of 30, pass                         all-ones second root value
frx_lane   pass     pass         25 of 30, pass                         second root at every group offset
frx_lane   pass     pass         pass, pass                             none
=========  =======  ===========  =====================================  ==================================

Coverage of the lane's RTL is 99.1% of lines and 97.9% of branches.

The first draw at the top left five survivors, two of which needed a better test. A stuck clear on correction table entry 2 (tag 0, codeword 2) survived because no uncorrectable codeword ever landed there, and a lost second root at the last position of a 16-symbol Chien group survived because no codeword had two errors inside one group. At the lane level a stuck bit of the second root's value survived twice: first because the random error values left that bit clear, then because the stuck term is one of sixteen selection terms and only offset 15 was tried. The correction run now places, in every lane, a second root with an all-ones value at each offset 1 to 15.

Survivors that remain are listed here as weaknesses of the bench.

============================================  =================================================================
Survivor                                      Why no short run catches it
============================================  =================================================================
lane totals saturation (``g_total[1].full``)  a 32-bit counter never fills in a short run
top counter gate (``u_capture_drops``)        the same, on the clock-gate enable of a saturating counter
``ev_uncorrectable`` reset in the decoder     shows only from a random start state with a pulse pending
lane occupancy count, one bit of the +1       overflow still lands in the same super-block in every run
Chien result after a flush                    a flush seldom falls inside the 64 cycles of a block's search
syndrome bank gate reset opening              the bank is overwritten before it is read
solver identity pipe address bit              the pipe's output reaches no port in a different cycle
lane miss count, one bit of the +1            three consecutive misses still drop lock at the third
aligner read count bit 6 after reset          the count is written before it is read
frame map ``map_pitch != 0`` term             only a zero pitch with rows past 1024 lines tells
============================================  =================================================================

Gate-level simulation from random starts later found a bench fault in the video run: its columns from 1024 wrap onto column entries 0 to 11, while only entries 0 to 7 were loaded, so the bench and the memories disagreed on unwritten entries. All eleven runs passed from two random starts on the RTL after the bench loaded 16 entries.
