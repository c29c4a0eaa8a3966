Runs
====

Each run that decided something has a short record in this folder. The
table gives the figures of each. Setup WNS is at SS, and hold WNS is the
worst of the corners. Figures come from the sign-off run that the record
names, or from the flow's own reports where it says so. DRC counts the
router's markers and the deck's markers that stock blocks do not have.
Area is the cell area with taps, and its share of the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
   * - 001 first placements
     - tile and top placement
     - tile 39.7 ps, top -916 ps (placed)
     - tile 0, top -12,180 ps
     - tile -5.1 ps at FF (placed)
     -
     -
     - tile 9,052 cells and 501 taps, 44.9%
   * - 002 top scan placement
     - top placement
     - 26 ps (placed)
     - 0
     - 39 ps at SS (placed)
     -
     -
     -
   * - 003 tile first route
     - tile GDS
     - 68.0 ps
     - 0
     - 9.6 ps at FF
     - 0
     - 0 router, 13 deck (V1.S.3)
     - 1,883 um2, 50.8%
   * - 004 tile rails on M2
     - tile GDS
     - 66.3 ps (flow)
     - 0
     - 9.1 ps at FF (flow)
     - 0
     - 0, 0
     - 1,884 um2, 50.8%
   * - 005 tile IR drop, first whole sign-off
     - tile GDS
     - 76.6 ps
     - 0
     - 9.6 ps at FF
     - 0
     - 0, 0
     - 1,884 um2, 50.8%
   * - 006 tile hold margin, whole sign-off
     - tile GDS
     - 67.1 ps
     - 0
     - 13.4 ps at FF
     - 0
     - 0, 0
     - 1,932 um2, 52.2%
   * - 007 top segments start beside tile 4
     - top placement
     - -10.9 ps (placed)
     - -90.2 ps
     - 9.6 ps at FF (placed)
     -
     -
     -
   * - 008 tile outline from the routed area
     - tile GDS, whole sign-off
     - 47.5 ps
     - 0
     - 14.8 ps
     - 0
     - 0, 0
     - 1,957 um2, 50.5%
   * - 009 top clock tree and route, third pass
     - top GDS
     - -114.3 ps
     - -31.2 ns
     - 1.6 ps at FF
     - 0
     - 0 router, deck not run
     - 48,339 um2 with the macros, 65% (flow)

   * - 010 top timing closure, whole sign-off
     - top GDS, whole sign-off (PASS)
     - 31.9 ps
     - 0
     - 3.7 ps at FF
     - 0
     - 0, 0
     - 7,027 um2 of cells beside 40,795 um2 of macros, 64.4%
   * - 011 tile feed patterns, whole sign-off
     - tile GDS, whole sign-off (PASS)
     - 46.8 ps
     - 0
     - 12.6 ps
     - 0
     - 0, 0
     - 1,962 um2, 50.6%
   * - 012 gate-level BIST in two simulators
     - final top netlist, BIST simulation
     -
     -
     -
     -
     -
     -
   * - 013 closure with margin, whole sign-off of both levels
     - tile and top GDS of 010 and 011, whole sign-off
     - tile 46.8 ps, top 31.9 ps
     - 0
     - tile 12.6 ps, top 3.7 ps at FF
     - 0
     - 0, 0
     - as 010 and 011

   * - 014 release 1.0, release sign-off and clean-clone ``make signoff``
     - tile and top GDS of 010 and 011, rebuilt, release sign-off (PASS)
     - tile 46.8 ps, top 31.9 ps
     - 0
     - tile 12.6 ps, top 3.7 ps at FF
     - 0
     - 0, 0
     - as 010 and 011

   * - 015 release 1.1, hold ECO on the routed top
     - ECO top GDS, whole sign-off (PASS), clean-clone ``make signoff``
     - tile 46.8 ps, top 31.9 ps
     - 0
     - tile 12.6 ps, top 10.8 ps at FF
     - 0
     - 0, 0
     - top 7,034.3 um2 (126 cells added), 64.40%

   * - 016 1.2 GHz grade, first runs and closure attempts
     - grade tile GDS, whole sign-off (PASS); grade top GDS, slack only
     - tile 18.1 ps; top -11.0 ps (attempt 1), -34.9 ps (attempt 3)
     - 0 in the tile
     - tile 13.4 ps; top -6.4 ps (attempt 1), 6.6 ps (attempt 3) at FF
     - 0
     - 0, 0 in the tile
     - tile 1,961.8 um2, 50.2%

   * - 017 release 1.2, clean-clone ``make signoff-1200``
     - grade tile (PASS) and top (OPEN) GDS, whole sign-off with ``--record``
     - tile 18.1 ps, top -34.9 ps
     - top -3,771 ps (208 endpoints)
     - tile 13.4 ps, top 6.6 ps at FF
     - 0
     - 0, 0
     - tile 1,961.8 um2, 50.2%; top 6,979.6 um2

   * - 018 1.2 GHz grade, the top's threshold-voltage ECO and release run
     - grade tile (PASS) and ECO top (PASS) GDS, whole sign-off with
       ``--record`` in a clean clone; three trial layouts, slack only
     - tile 18.1 ps, top 3.4 ps
     - 0
     - tile 13.4 ps, top 12.9 ps at FF
     - 0
     - 0, 0
     - tile 1,961.8 um2, 50.2%; top 6,979.6 um2

   * - 019 release 1.2, the top's timing model and the release runs
     - grade tile and ECO top GDS, whole sign-off with ``--release`` in a
       clean clone (PASS); release 1.1's tile and ECO top again (PASS)
     - tile 18.1 ps, top 3.4 ps
     - 0
     - tile 13.4 ps, top 12.9 ps at FF
     - 0
     - 0, 0
     - tile 1,961.8 um2, 50.2%; top 6,979.6 um2

   * - 020 release 1.2 at the head, two survivors on copies
     - grade tile and ECO top GDS, whole sign-off with ``--release`` in a
       clean clone (PASS); own checks failed only at the listed set-write
       test
     - tile 18.1 ps, top 3.4 ps
     - 0
     - tile 13.4 ps, top 12.9 ps at FF
     - 0
     - 0, 0
     - tile 1,961.8 um2, 50.2%; top 6,979.6 um2

   * - 021 both releases laid out again from the mended RTL
     - release tile and ECO top in a clean clone, grade tile and top,
       whole sign-off with ``--release`` (PASS); the grade's top models
       failed their read-back
     - release tile 46.8 ps, ECO top 35.2 ps; grade tile 18.1 ps, top
       2.4 ps
     - 0
     - release tile 12.6 ps, ECO top 10.6 ps; grade tile 13.4 ps, top
       10.2 ps at FF
     - 0
     - 0, 0
     - ECO top 7,121.2 um2; grade top 7,013.0 um2

   * - 022 the grade's top with release 1.1's pin positions
     - grade top laid out on the pins in four approaches; the last, whole sign-off
       with ``--record`` (FAIL on the hold goal at FF alone) and the own
       checks (failed only on the top's models)
     - top 1.1 ps
     - 0
     - top 7.0 ps at FF (goal 10 ps)
     - 0
     - 0, 0
     - grade top 7,230.6 um2
   * - 023 the grade's hold re-master
     - grade top relaid from the committed files with the re-master after
       its ECO; whole sign-offs with ``--record`` and ``--release`` (PASS),
       the own checks and the hand-off views (all passed once the models
       timed each gate input alone)
     - top 0.8 ps
     - 0
     - top 11.0 ps at FF (goal 10 ps)
     - 0
     - 0, 0
     - grade top 7,229.8 um2

``signoff.csv`` holds the figures that sign-off's record check compares
with later runs. Renew it with ``--record`` after a change that moves them.
