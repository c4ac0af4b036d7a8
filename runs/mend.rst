Deadline mends, releases 1.4 and 1.5
====================================

Three faults of the RTL and one of the constraints were found against the
Dalby-DFS interface after release 1.3 and the grade had been laid out. All
four are mended in one change, ``eco/mend``, which goes into the 900 MHz
tape-out base (release 1.4, ID 0x0DF5_0005) and into the 1 GHz grade
(release 1.5, ID 0x0DF5_0006). Both are synthesized and laid out afresh,
release 1.4 with its corrected supply grid (run record "Tape-out base,
release 1.4"). Releases 1.0 to 1.3, the earlier grade among them, keep their RTL, constraints and
layouts. The figures come from commit 3cb4101 unless a row names another
run.

Faults and mends
----------------

Line period changed while planes run. Each plane kept its next deadline as a
running sum, adding the line period at each line start and each correction
of the line's start. A new PIXEL period reached only the lines begun after
it, and the lines that a plane already counted ahead of the scanout line
kept the old one. Every later line inherited that error, 6,362 cycles in
``line_period_change`` (7,073 in the grade). The deadline is now formed when
a line begins, as the scanout line's start plus the distance ahead times the
current line period, less GUARD, with a 5 x 16-bit product in each plane.

tRAS below tRCD. An open bank was ready for a PRE once tRAS had passed,
whatever tRCD said. With tRAS 2 and tRCD 37 the PRE of the other plane's row
was the bank's only ready command before the RD of the row just opened, and
it won, for ever (``short_tras``: a PRE closes row 0x00123 five cycles after
its ACT, no RD in the run). The PRE now waits for tRCD too.

Deadlines more than 2^18 cycles away. Every comparison is a 19-bit
difference. At 720p60 with CREDIT 15 lines 14 and 15 ahead had deadlines
about 280,000 cycles away, read as past, and were urgent and counted as
missed (``far_ahead``: line 114, 279,522 cycles ahead, urgent; MISSED 3,
5 in the grade). After a stall of 300,000 cycles the late lines read as far
ahead, and the block sent nothing for over 1,000 cycles with 172 late lines
unread (``long_stall``). Both ends are now bounded (specification, section
Deadline range): lines begin at most 126,976 cycles before their deadline
and a line at or behind the scanout line gets the current line's start; a
line found 2^17 cycles past its deadline is held, urgent and first in the
line order and in the rings' pick; and the command port marks its commands
aged at 2^17 cycles past, so that MISSED counts them however long the port
stalls.

SRAM checks. The constraints derated the SRAMs' delays by 10% but not their
setup and hold values, because the timer applies the check derate only with
``-cell_check``. Release 1.4's constraints (``dalby_dfs_base_*.sdc``) and
the grade's add ``-cell_check`` at 1.10 early and late (the early factor
scales a hold value). ``scripts/sram_checks.py`` compares the values at
``we_in``, ``ce_in``, ``addr_in[0]`` and ``wd_in[0]`` of one macro of each
kind in both modes at SS and FF:

================================== =============== ===============
fakeram_256x64 ``we_in``, SS        setup (ps)      hold (ps)
================================== =============== ===============
view                               50.00           50.00
release 1.3's constraints          50.00           50.00
release 1.4's constraints          55.00           55.00
================================== =============== ===============

On release 1.3's routed netlist with its own constraints the check fails at
every timed pin (``make sram-checks-cases``), and on both new layouts it
passes. In shift mode ``ce_in`` of both kinds and ``wd_in`` of the 256 x 64
macro are constant and untimed.

The runs
--------

The four runs are in ``eco/mend/bench.patch`` and ``bench_1ghz.patch``,
joined to existing entries, so each bench keeps twelve. ``make
base-mend-bench`` and ``make grade-mend-bench`` run them alone on the
release's source and on the same source without ``eco/mend/rtl.patch``:

==================== ========================== ==========================
run                  release 1.4 (without)      release 1.5 (without)
==================== ========================== ==========================
line_period_change   pass 5.7 s (FAIL 1.1 s)    pass 4.7 s (FAIL 1.6 s)
short_tras           pass 0.6 s (FAIL 0.0 s)    pass 0.6 s (FAIL 0.0 s)
far_ahead            pass 1.1 s (FAIL 0.0 s)    pass 1.4 s (FAIL 0.0 s)
long_stall           pass 10.0 s (FAIL 6.5 s)   pass 11.5 s (FAIL 6.6 s)
==================== ========================== ==========================

With the mends, ``long_stall`` reads every late line by line 152, with at
most 7 cycles between commands, and MISSED and UNDERRUN agree with the
bench's count of 196 late lines. ``far_ahead`` sees 240 RDs of lines five or
more ahead, none urgent, the earliest 119,978 cycles before its deadline,
and MISSED 0. The sign-off's faults plant the same reversal and the PRE rule
without its tRCD term and find each run failing.

Not covered: the held-first order of the rings' pick. Removing it still
passes all four runs, because no run makes a held head compete with a head
that is not held.

Layouts
-------

The mends add about 3,950 cells (synthesis 55,191 against release 1.3's
51,238; the grade 55,029 against 51,732), most in the rings' pick, the
sequencer's held lines and the port's aged marks. At the floorplan the cells
take 58.5% of the frozen core (58.6% in the grade), over the floorplan limit
of 58%, which both releases raise to 60% with the reason in their settings.

Release 1.4's grid keeps every M7 strap at 0.288 um (PDN_RECENT_WIDTH 0.288
over the small SRAMs) and gives the rail stacks the kit's bar V6, so the 34
nm V6 arrays of the first layout are gone. Over the small SRAMs the setting of a 1.28 um pitch gives 12 straps of each net 1.152 um apart.

Sign-off
--------

Both layouts were signed off twice from clean clones, each from an empty
build folder, with ``make base-signoff`` and ``make grade-signoff``
(``SIGNOFF_ARGS="--record -j 7"``, then ``-j 6``), the two side by side after releases 1.0,
1.1 and 1.3 had been rebuilt to their signed-off final DEF files. The final
DEF files were the same as the working tree's (release 1.4 f7bd0582, release
1.5 20cfc9db by md5).

The first, at commit 3cb4101, ended in SIGNOFF FAIL for both, on two
checks. The mutants check caught 25 of 30 (83.3%, at least 85%): beside
release 1.0's four known survivors (numbers 3, 5, 11 and 12 of this draw),
mutant 8 forces bit 1 of the newest held line to 0 in the rings' held-first
comparison and passes every run. Four of the faults found no run failing:
the fault changes the patch list in ``tools/base.mk``, and make kept the
patched copy, which was newer than every remaining patch. The copy now
depends on its make file. A run built to reach mutant 8 (a held head
competing with a fresh head in another ring) did not tell the mutant from
the design, because with 16 lines in flight new lines start only as held
ones finish and each ring is first in first out. The mutants stay in
``signoff/pending``.

The second, at commit 32d3d7b with the faults' rebuild mended and the
mutants on the pending list, ended in SIGNOFF OPEN for both: 29 checks
passed, every fault failed its run (7 of 7 in release 1.4, 16 of 16 in
release 1.5), every goal was met, and only the mutants stay open. Its
figures, in ``runs/signoff.csv``, equal the first run's:

================================== ================== ==================
figure                             release 1.4        release 1.5
================================== ================== ==================
setup slack at SS                  +54.0 ps           +70.1 ps
hold slack, SS and FF              +14.5 ps           +14.2 ps
clock skew, port registers         19.1 ps, 7.5 ps    21.5 ps, 7.2 ps
standard cells, synthesis          55,191             55,029
cells placed                       63,758             63,965
power, workload at TT              56.1 mW            59.4 mW
static IR drop, VDD and VSS        1.50%, 1.40%       1.15%, 1.27%
                                   (feed points)      (every strap pin)
coverage, lines and branches       99.4%, 97.4%       99.6%, 97.6%
mutants, all and control           83.3%, 100%        83.3%, 100%
DRC (52 of 260 windows)            0 markers          0 markers
================================== ================== ==================

Release 1.4's figures against its goals: setup +54.0 ps (at least +46.2),
IR 1.50% (at most 2%), hold +14.5 ps. From its feed points it drops 1.25%
and 1.14% at the Liberty load, and 4.28% and 4.16% (sign-off load) fed at
the outline ends alone (``make feed-ir``). Release 1.5, whose grid is
release 1.1's, drops 5.67% and 7.52% from the same feed points.
