.. ======================================================================
.. design_review.rst: review findings, fixes and their coverage
.. ======================================================================

########################
cdec_slice design review
########################

The plan of cdec_slice was reviewed before any design work, against
the requirements alone. The review worked concrete cases through the
plan (area and pins against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's
own hazards) and reported only faults that it could show with a
failing case. The plan was then fixed. The interface datasheet and the
unit interfaces, which refine the plan, had a second review of the
same kind. A later change to the architecture is reviewed in the same
way and added here.

Testbench runs are named by their option (cdec_slice specification,
section 12.2). Flow runs have their records with the other runs.

1 Plan review
=============

The following table lists the findings of the first review.

====  ===================================  ======  ===================================  ========================
ID    Failing case                         Sev.    Fix                                  Covered by
====  ===================================  ======  ===================================  ========================
R1    A 4 KiB slice of 36 records holds    high    Each series buffer is a pool of 16   +test=limits (largest
      5,400 qualities. Quarters 1 to 3             pages shared by the four quarters.   block and one symbol
      (about 4,000 bytes) wait in a                A rANS block above 2,048 symbols     more), +test=workload
      2,048-byte buffer, which fills near          makes the slice undecodable (code
      record 4, and the lane and the               BLOCK).
      assembler wait on each other.
R2    Two stacked block buffers need       high    The buffers sit side by side in the  first placed floorplan
      168 um in a column of 147 um, and            north-west with their pin edges      and its region report
      their pin edge faced away from the           toward their logic. The floorplan
      parser.                                      script reports the fit of each
                                                   region.
R3    The multiply stage takes about       high    The table address and read overlap   stage-by-stage slack of
      1,070 ps at the slow corner with             the multiply, and the loop has six   the rANS loop from
      derate, 91% of the period.                   stages (C, D, E1, E2, F1, F2) with   placed timing
                                                   budgets of at most 800 ps.
R4    A 4,097-byte slice, or a quality     high    Undecodable is an outcome of the     +test=limits (4,096
      block with 65 symbols, has no way            whole slice, decided before any of   and 4,097 bytes, 64 and
      out and stalls s_axis for every              its records is sent. The slice goes  65 symbols)
      later slice.                                 out raw in its place, with the
                                                   undecoded flag.
R5    The clock gate of the FIFO write     high    The enable of each clock gate        four-state simulation,
      pointer stays closed in reset, so            includes the domain's synchronized   +test=both_reset,
      the pointer keeps its count and              reset.                               +test=core_reset
      five stale beats follow release.
R6    With one copy of the configuration,  medium  The configuration has two copies,    +test=workload (FIGURE
      a 17-record slice takes 4,466                each lane loads its next table as    record_cycles against
      cycles (263 per record).                     soon as it finishes its block, and   236)
                                                   the page pools let the lanes run
                                                   ahead of the assembler.
R7    A Huffman unit that decodes ahead    medium  The assembler's walk drives the      +test=basic
      loses its bit alignment at the               Huffman unit one value at a time.
      first record whose CF or FN                  The record profile lists the series
      changes the walk.                            and the values that change the
                                                   walk.
R8    Registers 420 um from the clock      medium  Registers stay within 330 um and     first placed floorplan
      pins need about 354 ps of                    macro clock pins within 380 um.      and its distance
      insertion against 350 ps.                    Macros lie in the north-east and     report, first clock
                                                   the output logic in the south-east.  tree
R9    A core reset while m_axis_tvalid is  medium  The output stage belongs to          +test=core_reset
      high and tready low drops tvalid             clk_host and only rst_host_n resets  (tready low through the
      before the handshake.                        it. It holds the beat until          reset, and toggling)
                                                   accepted and then ends the record
                                                   with an abort beat.
R10   During a 10 us host reset the FIFO   medium  The write side shows full while the  +test=host_reset
      looks empty, and the next slice is           core sees the host reset, and the    (minimum length and
      written into it and lost without a           aborted slice gets a status beat.    1,000 times it)
      flag.
R11   With 10% more logic outside the      medium  The lane count is fixed at two by    first synthesis count
      lanes, one lane comes nearest to             the record rate, and the cell count
      50,000 cells and halves the record           is recorded as measured.
      rate.
R12   A quality block with 64 values and   low     Byte 0 counts among the 64 symbols.  +test=limits (64
      no byte 0 needs a 65th row for the                                                symbols without byte 0
      initial context.                                                                  undecodable, 63 decode)
====  ===================================  ======  ===================================  ========================

2 Specification review
======================

The following table lists the cases of the second review, with the
outcome in the form that the review asked for: fixed, already handled,
not built yet, or wrong.

====  ===================================  ======  ===================================  ========================
ID    Failing case                         Sev.    Outcome                              Covered by
====  ===================================  ======  ===================================  ========================
S1    New rANS tables at each slice break  medium  Fixed. The tables follow the slice   +test=workload
      the limit of 236 cycles per record.          packet, each row has a valid bit,
      A 13-record slice takes 2,925                and a lane decodes while its other
      cycles, and 192 cycles of table              rows load.
      load give 239.8 per record. With
      the tables waiting behind the lane,
      126 + 91 cycles give 241.7.
S2    An arithmetic block beyond the       high    Fixed for the symbol count. More     +test=limits (64 and 65
      unit's limits (65 or more byte               than 64 arithmetic symbols make the  arithmetic symbols),
      values) decodes wrongly or hangs.            slice undecodable (code SYMBOLS),    +test=errors (block
      An integer series fills the                  and a block size other than          size other than
      2 KiB buffer while the assembler             n_records does too (code INTEGER).   n_records)
      waits for another series.                    The second case is wrong for this
                                                   design. The profile has one
                                                   arithmetic series (MQ) of one value
                                                   per record, which the unit decodes
                                                   ahead into its own 2,048-byte queue
                                                   while the assembler takes one per
                                                   record.
S3    A host reset loses the end of a      medium  Fixed. A slice stays open until its  +test=host_reset (last
      finished slice whose beats are               status beat is accepted on m_axis,   record or status beat
      still in the FIFO or the output              because the FIFO's read pointer      still in the FIFO)
      register, and reports only the next          counts accepted beats. A host reset
      one.                                         sends a HOST_RESET status beat for
                                                   each open slice.
S4    A core reset between two records     medium  Fixed. The output stage sends a      +test=core_reset,
      truncates a slice without a mark.            CORE_RESET status beat for an open   +test=core_sweep
                                                   slice also between records.
S5    Twelve-bit cumulative frequencies    high    Fixed. Field 0 of each row holds     +test=limits (context
      cannot hold a context with a single          the last symbol index, cum above it  with a single
      successor, whose row totals 4,096.           is 4,096, and frequencies take 13    successor)
                                                   bits.
====  ===================================  ======  ===================================  ========================

3 Findings during implementation
================================

The following table lists the faults of the plan that implementation
showed, with the run that showed them.

====  ===================================  ======  ===================================  ========================
ID    Failing case                         Sev.    Fix or reason for none               Shown by
====  ===================================  ======  ===================================  ========================
I1    Sixteen scan chains can't both lie   medium  The clk_host flops head chain 15,    scan shift simulation,
      in one clock domain each and be              which continues into clk_core flops  shift-mode timing at
      balanced within 10%: the clk_host            through a lockup latch on clk_host;  sign-off, the chain
      domain has 394 scan flops against            chains 0 to 14 hold clk_core flops   balance check of the
      1,780 in each clk_core chain.                only, and all 16 are within one      placed layout
                                                   flop of the mean (review finding
                                                   L1).
I2    The first synthesis counts 85,138    medium  The estimates are corrected to the   first synthesis
      cells against the plan's 50,000.             measured count. Two configuration
      Two copies of eight 16-entry                 copies are needed for the slice
      Huffman tables hold 6,880                    boundary (R6); the locked planned
      registers alone.                             size (100,000 cells) still holds.
I3    With the lanes started only once     medium  Lanes start as soon as the codes     +test=workload
      both table packets had ended, the            known so far are OK and decode
      workload gave 241 cycles a record.           while rows load; rows go out in
                                                   order of first use. 228 cycles per
                                                   record.
L2    The size estimates were never        low     The specification gives the          per-unit report of the
      corrected: the first synthesis               measured cells, flip-flops and area  frozen synthesis
      gave 81,408 cells and the frozen             of each unit beside its estimate,    (``scripts/unit_size.py``,
      RTL 86,078, while the unit table             with the reason where a unit is far  specification section 4)
      still held the plan's 56,500.                off, and a planned size of about
                                                   86,000 cells. LANES stays 2,
                                                   because one lane would need about
                                                   450 cycles per record against 236.
====  ===================================  ======  ===================================  ========================

4 Release 1.1 review
====================

The plan of release 1.1 (the slice's bases in status beat bytes 12 to
15, made as an ECO on the routed database of release 1.0) was reviewed
against the requirements, the plan and the released RTL and datasheet.
The following table lists its findings. The bench runs named here are
those of the release 1.1 bench (``eco/bench.patch``), which the ECO
configuration's bench check runs on the patched RTL; each case named
was seen to fail on the release 1.0 RTL, apart from the raw and
PROTOCOL beats, whose expected value of 0 is also what release 1.0
sends.

====  ===================================  ======  ===================================  ========================
ID    Failing case                         Sev.    Fix                                  Covered by
====  ===================================  ======  ===================================  ========================
E1    Slice of RL 150, 150 and 100; the    high    Both producers keep the sum: each    +test=host_reset, case
      host takes records 0 and 1 and two           open-slice entry of the assembler    bases/status_queued
      beats of record 2, then a host               has a base count beside its record   (2 records, 300 bases)
      reset clears the FIFO with record            count, the abort walk subtracts the
      2's tail and the status beat in it.          RL of each lost record end (kept
      The HOST_RESET beat must say 2               per FIFO slot), and the output
      records and 300 bases, but no sum            stage keeps its own sum for
      of 300 exists anywhere.                      CORE_RESET.
E2    RL 100 then 40 with tready held      high    Each record's RL is latched when     +test=host_reset and
      low: adding the walk's RL at the             its header loads (assembler output   +test=core_reset, cases
      tail push gives 80; deriving the             register, output stage from the      bases/low_ready (140),
      sum from the bases left gives 250            FIFO) and added at exactly the       bases/second_cut (100),
      for 100; adding at the header beat           event that counts the record.        bases/core_cut (60) and
      counts a record that a core reset                                                 bases/status_queued
      cuts.                                                                             (CORE_RESET, 300)
E3    The new D cones of status bytes      high    The 117 removed gates stand under    frozen check of the ECO
      12 and 13 leave the old per-bit              the frozen table's except, and       configuration; goal on
      gates dead; sweeping them is a               cells_removed has its own goal       cells_removed (117 of at
      removed start cell.                          (twice the estimate of 120).         most 240)
E4    The RL latch, an enabled bank,       medium  Each new flop takes the clock that   equivalence and frozen
      behind a free-running leaf loads             the resynthesized netlist gives it.  checks of the ECO
      every cycle; an added clock gate             The patched RTL clocks every new     configuration; clock
      is a tree cell that frozen                   bank from the free-running clock     targets of the ECO build
      clock_tree fails.                            with an enable, so no gate is
                                                   added; added sinks, resized leaf
                                                   drivers and the added leaf buffer
                                                   stand under except.
E5    The handed-off datasheet would       low     The interface datasheet (section     reading of the table of
      say that bytes 12 to 31 are zero             5.4) and the specification (section  datasheet section 5.4
      while release 1.1 sends the sum.             4.3) state the field and note that   against the status beat
                                                   release 1.0 sends 0; only the RTL,   that the 1.1 model
                                                   model and bench changes stand as     builds, which the bench
                                                   patches.                             checks on every beat
====  ===================================  ======  ===================================  ========================

The runs that cover each row are run 21, the whole sign-off run of the
ECO configuration (bench 16 of 16, equiv, frozen 7 of 7, goals and
clocks passed), and run 22, its release run with the bench of commit
77d7906 (``runs/eco_1_1.rst``, section 7).

5 Review of the 938 grade
=========================

The plan of the 938 grade, the release 1.1 function closed at 1.066 ns
(specification, section 13), had a review of the same kind. The
following table lists its findings.

====  ===================================  ======  ===================================  ========================
ID    Failing case                         Sev.    Fix                                  Covered by
====  ===================================  ======  ===================================  ========================
S1    The grade builds the 1.1 function,   medium  The budget starts from release 1.1   run 23, the trial
      whose worst path (walk into an               and from a trial placement of the    placement at 1.066 ns
      entry's 12-bit bases adder) had              patched RTL at 1.066 ns, with the    with WNS and TNS by path
      +37.7 ps in sign-off at 850 MHz;             entry-sum adders as their own path   class (entry sums, table
      110 ps less period gives -72 to              class.                               read and series window
      -89 ps, not the 34 ps derived from                                                met; 18 endpoints of
      release 1.0.                                                                      other classes at -59.9
                                                                                        ps, closed by repair)
S2    The GDS writer stamps the time, so   medium  Each released build is compared by   run 25: both DEFs equal
      no rebuild of release 1.0 repeats            DEF checksum and by a layer XOR of   to run 21's by
      its GDS checksum, and a checksum             the GDS with no difference           checksum, both GDS XORs
      proof of an unchanged build can't            (scripts/gds_xor.py, seen to fail    empty
      pass.                                        on release 1.0 against 1.1).
S3    An RTL change for the grade in the   medium  The grade's files stand apart        run 25: ECO frozen check
      1.1 patch leaves release 1.0's DEF           (constraints, flow settings, hook,   passed on the rebuilt
      unchanged, but the ECO then                  design description, build folder),   ECO; no RTL change was
      synthesizes other RTL and its                the comparison covers the ECO's      needed for the grade
      frozen except list no longer                 DEF, GDS and frozen check, and an
      matches.                                     RTL change for the grade alone
                                                   would stand in a patch of its own.
S4    30 clk_core cycles at 1.066 ns are   medium  The specification states 31          run 26: the grade's bench,
      31.98 ns, short of 32 ns; the                clk_core cycles (33.0 ns); the       gate-level, mutant and
      four-state reset bench fixed                 grade has its own design             power runs at 1.066 ns,
      clk_core at 1.176 ns, and a grade            description at 1.066 ns; the         and its four-state reset
      configuration that reused the 1.1            four-state reset bench takes         run at 1.066 ns in the
      description would run every                  +core_period_ns with the released    grade's own checks
      simulation at 850 MHz and pass               period as default.
      with power about 10% low.
====  ===================================  ======  ===================================  ========================

6 Review of release 2.0
=======================

The plan of release 2.0, the release 1.1 function implemented afresh at
850 MHz with spare cells (specification, section 14), had a review of
the same kind. The following table lists its findings.

====  ===================================  ======  ===================================  ========================
ID    Failing case                         Sev.    Fix                                  Covered by
====  ===================================  ======  ===================================  ========================
N1    The 1.1 patch loads its 200 new      high    Release 2.0 has a patch of its own,  run 28, the sign-off run
      registers on the free-running                applied after the 1.1 patch, that    of release 2.0 (bench,
      clock, and synthesis infers no               puts each new bank behind a          equivalence, rtl, slack,
      clock gates, so a fresh synthesis            cdec_clock_gate (one new gate,       electrical, clocks); the
      leaves them free-running again (the          three shared). The locked bench      own clock check of its
      938 grade has them so), and the              passes on it unchanged, and          build; the power against
      promised gain would not happen.              equivalence, coverage and mutants    release 1.1; the RTL
                                                   take it as reference.                equivalence with release
                                                                                        1.1 by module (run 33)
N2    The listed group mix sums to about   medium  The specification derives the group  the spare check in the
      1.9 to 2.4 um2 by the kit's LEF,             area (2.172 um2), the count from     own checks of run 28's
      not 6, so 55 groups would be 0.5%            the fix that the spares serve, the   build (106 groups, 230.3
      of the cell area, and the count,             pitch (17.28 um) and the share       um2, 1.03%), seen to
      pitch, map and check disagreed.              once, and the map and the spare      fail on a moved group
                                                   check follow from it.                and a connected output
N3    ``make signoff`` of four builds      medium  Each configuration has one release   run 32, the whole ``make
      with a record run and a release run          run against its committed record,    signoff`` of all four
      for each new configuration,                  and a record run is a separate step  configurations in a clean
      staggered slots and own checks               by hand. Each build's own checks     clone: SIGNOFF PASS four
      after all runs came to 347 to 356            run when its run ends, in the slot   times, own checks pass,
      minutes against 360.                         that it frees.                       272 minutes, peak 35.4 GB
====  ===================================  ======  ===================================  ========================

7 Release 2.1 review
====================

The plan of release 2.1 (the decode cause as a metal-only ECO on
release 2.0's spares, specification section 15) was reviewed against
the requirements, the plan and the records of releases 1.1 and 2.0. The
following table lists its findings.

====  ===================================  ======  ===================================  ========================
ID    Failing case                         Sev.    Fix                                  Covered by
====  ===================================  ======  ===================================  ========================
D1    Copying each changed register's      high    A netlist patch on release 2.0's     the estimate against the
      fan-in back to registers, ports and          final netlist taps the nets that     used spares
      macros, as release 1.1 did (1,381            already carry status_code's write    (specification section
      gates for 224 register inputs),              enable and next value, the state,    15.5); equivalence of
      rebuilds the Huffman check (about            the MQ flags, arith_failed, the      the patched netlist
      28 gates) and the series window              reset and the status load, and ORs   (``make r21-equiv``)
      (well over 100 cells) against a              the cause into out_tdata[40..42] at
      budget of about 40 gates.                    the status load. The patch of about
                                                   30 cells is proved equal to the
                                                   patched RTL before routing.
D2    By the kit's SS tables the x1        medium  Nets driven by an x1 spare, and      sign-off's electrical
      spares (INVx1, NAND2x1, NOR2x1,              long taps on existing nets, are      check on cdec_slice_r21
      AOI22x1, OAI22x1, XOR2x1, SDFHx1)            held to about 25 um. Longer ones     (run 34)
      reach 75 ps at 26 to 32 um of wire.          are driven by a group's BUFx2 or
      At two grid pitches (35 um) they             INVx2 (about 67 um), counted in the
      give 81.6 to 91.7 ps, and no driver          estimate.
      may be resized.
D3    The leaf nearest the byte 5 logic    medium  The three flip-flops take the        +test=errors (causes
      is the output register's gated               free-running leaf that clocks        case) and +test=causes
      leaf, which opens only on loads,             status_code, with their enable and   of the release 2.1
      and no DECODE write falls in a load          reset in the D logic.                bench; equivalence; the
      cycle, so the cause never loads. A                                                clock figures of the
      spare clock gate adds 34.2 ps at SS                                               release 2.1 build (run
      to a clk_core insertion of 340.0 ps                                               34)
      against 350 ps.
D4    A clk_core spare stitched among the  low     The flip-flops join clk_core         shift-mode hold in
      clk_host flip-flops at the head of           chains only: bit 0 chain 4 ahead     sign-off and the scan
      chain 15 has no lockup latch. At FF          of status_code[0], bits 1 and 2      shift simulation of
      clk_core sinks arrive at least 43.6          chain 6 beside the output            release 2.1 (run 34)
      ps after clk_host sinks and                  register. The new links are timed
      clock-to-QN is 30.9 to 39.2 ps, so           in shift mode at FF, and the
      shift hold fails by 12 to 33 ps.             chains' lengths (1,706 and 1,707)
                                                   and parity are written again.
D5    By run 32's times, release 2.1       low     Release 2.1's sign-off runs in the   the measured times of
      after release 2.0 in the second              slot of release 1.0 and the 938      the whole ``make
      slot ends at 22,430 s (6 h 14 min)           grade, after the grade's run, and    signoff`` with five
      before its own build, beyond one             ends near 19,534 s (5 h 26 min)      configurations (run 37:
      working session. Run 32 leaves 4.6           plus the fix's build and the GDS     5 h 19 min, memory peak
      GB below 40 GB, no room for a third          comparisons. At most two runs go     38,638 MB)
      run.                                         side by side.
====  ===================================  ======  ===================================  ========================

8 Review of the reset crossings and the one-lane build
======================================================

The mended reset crossings (each domain's view of the other reset on
its own clock, the output FIFO emptied through hold flags,
specification section 2.2) and the one-lane build (specification
sections 1 and 3.3) change the architecture, so the plan and the
interface datasheet were reviewed again against the requirements
alone. The following table lists the findings. The runs named "bench
runs" are those of ``make bench-runs``, which carry the checks that
reach inside the design.

====  ===================================  ======  ===================================  ========================
ID    Failing case                         Sev.    Fix                                  Covered by
====  ===================================  ======  ===================================  ========================
V1    A beat held through a core reset     high    The commit pointer moves only on     +test=core_reset (held
      with m_axis_tready low, then the             beats that the output stage loaded   beat, then the resent
      abort and CORE_RESET beats, could            from the FIFO since the read side    slice filling the FIFO
      advance the commit pointer past the          was last held; the beats after a     and a host reset); the
      cleared write pointer, and 9 to 11           core reset leave both pointers at    FIFO occupancy rule of
      words would then enter 8 entries.            zero (specification 2.2). The RTL    the bench runs
                                                   already behaved so.
V2    Read literally, "all other           medium  The view, flag and synchronizer      every reset run; the
      flip-flops have a synchronous                flip-flops take no reset (2.2).      four-state reset run
      reset" clears the flag
      synchronizers during the reset, and
      neither pointer returns to zero.
V3    A host reset 20 to 60 ns after a     medium  A host reset drops the abort and     +test=both_reset
      core reset, with the host stopped,           CORE_RESET beats that a core reset   (staggered resets in
      meets the CORE_RESET beat still              left waiting (datasheet 3.1). A      both orders, half with
      waiting in the output stage. A               reset that meets a hold flag of the  the host stopped);
      reset soon after the other's                 last reset still crossing back       recovery rule on the
      release meets a stale hold flag and          could clear a pointer while its      bench's stimulus
      clears a pointer while its reader            reader runs, so neither reset may
      runs.                                        be asserted within 20 ns of a
                                                   release (derivation in 2.2).
V4    In test mode the hold flags keep     medium  A test-mode reset lasts at least     +test=test_mode (resets
      their synchronizers, so a reset of           12 cycles of each clock (datasheet   of exactly 12 clk_host
      1 to 3 cycles leaves words in the            3.2).                                cycles, with the FIFO
      FIFO, and m_axis_tvalid rises with                                                filled)
      no input.
V5    The datasheet gave BLOCK only above  medium  The one-lane BLOCK sizes are in      one-lane bench runs
      2048, and no run covered LANES = 1           datasheet sections 2.6, 5.4 and 6;   (basic, workload,
      or its record rate.                          the model has a lanes option; the    errors, one_lane)
                                                   one-lane runs check the model's
                                                   output and a rate of at most 472
                                                   cycles per record.
V6    At one lane the next slice's lane 0  medium  That packet waits after its first    one-lane run of the
      table packet could be read while             beat until the qualities block has   one_lane case (a packet
      the qualities block still decodes,           ended (3.3).                         held about 2,940 cycles
      and its rows would replace the                                                    after a 2,048-base
      qualities rows.                                                                   slice)
V7    The 938 grade's reset derivation     medium  Section 13 states that the grade is  none; the grade is not
      used the old steps of 2.2.                   built at commit 81b8911 from the     built from this tree
                                                   release 1.1 RTL, with that
                                                   release's reset scheme.
V8    Sections 4 and 10 still named four   medium  Both rewritten for two               scan shift own check
      reset synchronizers with                     synchronizers and three views, with  (every scan flip-flop
      asynchronous clears.                         the views' flip-flops in the scan    in a chain)
                                                   chains.
V9    The datasheet gave the release of a  low     Both delays are stated from the      none beyond the
      view from the other reset's own              port, at most 9.5 ns (3.1).          derivation
      synchronizer, not from the port.
====  ===================================  ======  ===================================  ========================
