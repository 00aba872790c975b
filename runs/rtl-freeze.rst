RTL freeze
==========

The RTL is frozen as of commit ``9841249``. The copy that synthesis reads
has the hash ``252083d7e340`` (``results/rtl.sha256``). From here on, every
change to the RTL needs a reason from a report, a review finding or a failing
test, given in its commit message and in a run record. The changes since the
freeze are listed at the end.

What the frozen RTL has passed
------------------------------

Run ``signoff-clean`` is ``make signoff`` from a clean checkout of
``ccb9b15``, which rebuilt every stage from this RTL and ran the whole
sign-off command on the result (``runs/signoff-clean.rst``). For the RTL it
gave:

==============  ==========================================================
check           result
==============  ==========================================================
bench           all twelve runs pass, every beat equal to the model and
                every unit at 1,001 cycles
coverage        98.46% of lines, 96.0% of branches (98.53% and 96.20%
                with the shorter vectors of ``75abc77``)
equiv           the final netlist proved equal to the RTL
gatesim         24 of 24 items pass: the twelve runs on the synthesized and
                the final netlist, each from three random starts and from
                all ones
structure       no latch, loop, constant output or unread input
mutants         19 of 30 over all modules, 17 of 20 in control logic
                (open, see below)
==============  ==========================================================

The RTL check and the crossings check had not reported when this record
was written. In the whole run on ``first-pass``, crossings passed and the
RTL check was not reached.

The last changes
----------------

The last three changes to the RTL each came from a report or a test:

===========  ==============================================  ==============================================
commit       change                                          reason
===========  ==============================================  ==============================================
``35f3844``  each of the front's two streams stopped on      the stalls run stopped after 551 of 1,536
             its own queue's room, and a unit's last beat    output beats, and the bottom-right unit's
             taken only once the back has settled            latency reached 1,205 cycles
``e0990cf``  one select flop per line-buffer bank and an     worst path after global route, -80.8 ps in
             AND-OR of the banks                             run ``final-rtl``, ran through the bank
                                                             number's eight-way multiplexer
``9841249``  the line-buffer chroma column chosen by         every run of the mutant check's bench failed
             comparison, not by a variable part-select       with no mutant on, because the simulator reads
                                                             a select below bit 0 in the flat netlist as
                                                             zero
===========  ==============================================  ==============================================

What may reopen it
------------------

The size check is open: synthesis gives 232,940 cells (buffers and ties
aside) against the sign-off bar of 150,000, because every stage keeps its
own footprint and lag and the order converts between block columns and rows
twice (``doc/specification.rst``, section Storage and size). Meeting it
needs a processing order with one shared lag store, which is a change of the
front and back groups. That change has its reason in the size report, and
would come with its own bench, coverage, mutant and layout runs.

The mutant check's remaining survivors do not call for an RTL change. Each one gets a
better test or a proof (``doc/verification.rst``, section Mutant check).

Changes after the freeze
------------------------

===========  ==============================================  ==============================================
commit       change                                          reason
===========  ==============================================  ==============================================
``cdf27c6``  the back's input queues and finished-row        the size check, 232,940 cells against
             write queue cut to the depths that their flow   150,000 (run ``size-1``)
             control needs
``da372a1``  each slot of the row-progress queue keeps       the mutant check's proof step could not model
             registers of its own instead of one array       the array written on four gated clocks, so no
             written on four gated clocks                    survivor was replaced (run ``mutants-slots``)
``0aaf8e8``  a unit that starts on an idle back takes the    a picture whose last CTU row has 8 to 48
             sequencer slot other than the newest, as every  lines, followed by another picture, got one
             other unit does                                 extra luma beat (case ``short_last_row``, and
                                                             the sizes run since ``00a5405``)
``6081831``  ``rec_ready`` and ``side_ready`` gated by the   ``test=core_reset`` with a ready high when
             synchronized core reset as well as cleared by   ``rst_n`` falls (``80aa7ce``) failed with
             it                                              "side_ready high during core reset" and
                                                             "rec_ready high during core reset"
``47a35e6``  a picture's first side word and first sample    ``test=framing`` with a first unit of one beat
             beat checked and padded on their last flag as   and one word (``c8ff3cf``) failed from its
             any other                                       first output beat, 1,195 errors, and the
                                                             last unit was never taken
``a983296``  the row-progress publisher counts an            four acknowledges with no beat outstanding
             acknowledge only while write-back owes a beat   after picture 0's start made every row final
             (a 23-bit count of owed beats)                  early, and all twelve bench runs failed with
                                                             "prog_valid with rows 56 start 0 before the
                                                             row's last beat was acknowledged" (bench
                                                             ``6fe1b44``)
``32e1602``  the output stage holds a unit's top-row reads   in a last CTU row of 8 lines the middle units
             until the unit ahead has placed its first       sent wrong Cb and Cr rows 28 and 29 of the
             chroma stripe, and its read head moves only     CTU row above (``test=sizes``, pictures of
             when a unit's reads start                       256x136, 176x136 and 232x136, wrong from flt
                                                             beat 8316)
``5787c0e``  the back sequencer starts a unit only on an     a unit's region came up to 5,356 cycles after
             idle back, never beside a unit that is still    its last beat when the next unit's input was
             draining                                        slow (``test=ctb_mix``, record ``tail-1``)
``551b335``  the count of owed beats adds last cycle's       the layout of ``b90dbd4`` missed setup at
             beat and acknowledge from two registers, so     global route by 29.1 ps at SS, from
             ``wack_valid`` reaches only the AND that        ``wack_valid`` (470 ps input budget) through
             counts an acknowledge (``cb26aa6`` first        the 23-bit sum into ``beats_owed``, and that
             formed both sums ahead of it)                   of ``cb26aa6`` by 41.0 ps
===========  ==============================================  ==============================================
