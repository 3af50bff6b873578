Report committed before a core reset
====================================

The output FIFO tells the link side of a finished report by a Gray-coded count of committed reports, which passes
through the two-stage synchronizer ``u_commit_sync`` on ``link_clk``. The link side loads the synchronized count into
its own view one edge later, so a commit takes effect at the third rising edge of ``link_clk`` after it. A core reset
reaches the link side at once, because ``u_core_rst_link`` asserts asynchronously and clears ``tracking_q``, which
freezes the view. The link side then sends the reports in its view and nothing more. Whether a report committed just
before the reset is sent therefore depends on whether that third edge comes before the reset.

The interface specification said that a report committed less than three ``link_clk`` cycles (60 ns) before a core
reset is lost, while the probes for the mutant check had seen the design send one committed 57 to 59 ns before it
(run record Mutant check, survivor 110). We swept the phase of the two clocks to find the real bounds.

Sweep
-----

The unit bench ``tests/unit/reset_commit_tb.sv`` drives the FIFO's RTL (``brx_out_fifo`` with ``brx_sync`` and
``brx_rst_sync``, wired to the reset ports as in the top) with ``m_axis_tready`` high. Each trial commits a 6-word
report on a ``core_clk`` rise and asserts ``core_rst_n`` for 10 cycles a set interval after it. Before the report,
``link_clk`` is moved by one long low phase, so that its next rise falls a set phase after the commit. The bench
checks the commit time and that rise to within a picosecond, and counts the report as sent only if all six words arrive in
order with ``m_axis_tlast`` on the last. Any part of a report fails the trial. The phase runs from 0.25 to 19.75 ns and
the interval from 30 to 70 ns, both in 0.5 ns steps, offset so that no reset meets a clock edge. That gives 3,240
trials, and the compiled bench runs them in 0.6 s.

The run ``reset_sweep`` is ``make reset-sweep`` on commit fa12caa, with the RTL of release 1.1 (unchanged since
71365d3), in ``build/syenite_brx/reset_sweep``. The target runs the bench through ``tests/unit/run.py``, and first runs
``make reset-sweep-fault``, which gives the bench the former bound and must see it fail:

::

  caught: ERROR sent at 40.50 ns, phase 0.25 ns, below the bound of 60.00 ns under which it is lost
  largest interval lost 59.50 ns, smallest interval sent 40.50 ns, in 3240 trials
  PASS: lost below 40.00 ns and sent from 60.00 ns at every phase, in 3240 trials

The phase is the time from the commit to the next rise of ``link_clk``. For every phase the outcome has a single
edge, and the report is lost up to the interval given and sent from the next one.

=========  ==========  ==========  =========  ==========  ==========
Phase      Lost up to  Sent from   Phase      Lost up to  Sent from
(ns)       (ns)        (ns)        (ns)       (ns)        (ns)
=========  ==========  ==========  =========  ==========  ==========
0.25       40.00       40.50       10.25      50.00       50.50
0.75       40.50       41.00       10.75      50.50       51.00
1.25       41.00       41.50       11.25      51.00       51.50
1.75       41.50       42.00       11.75      51.50       52.00
2.25       42.00       42.50       12.25      52.00       52.50
2.75       42.50       43.00       12.75      52.50       53.00
3.25       43.00       43.50       13.25      53.00       53.50
3.75       43.50       44.00       13.75      53.50       54.00
4.25       44.00       44.50       14.25      54.00       54.50
4.75       44.50       45.00       14.75      54.50       55.00
5.25       45.00       45.50       15.25      55.00       55.50
5.75       45.50       46.00       15.75      55.50       56.00
6.25       46.00       46.50       16.25      56.00       56.50
6.75       46.50       47.00       16.75      56.50       57.00
7.25       47.00       47.50       17.25      57.00       57.50
7.75       47.50       48.00       17.75      57.50       58.00
8.25       48.00       48.50       18.25      58.00       58.50
8.75       48.50       49.00       18.75      58.50       59.00
9.25       49.00       49.50       19.25      59.00       59.50
9.75       49.50       50.00       19.75      59.50       60.00
=========  ==========  ==========  =========  ==========  ==========

A report is sent exactly when the interval exceeds the phase plus 40 ns, which is the third rise of ``link_clk``
after the commit. Since the phase lies between 0 and 20 ns, a report committed less than two cycles (40 ns) before
the reset is always lost, one committed three cycles (60 ns) or more before it is always sent, and in between the
phase decides. The probes' report sent 57 ns before the reset fits a phase under 17 ns.

Conclusion
----------

The design is right and the specification's bound was not. A report that is sent across the reset is whole and
correct, and sending a committed report loses nothing that the specification promises. No port shows when a report
is committed, so a user cannot rely on a report being lost either. The RTL of release 1.1 stays as it is, and the
interface specification (Resets, Core reset alone) now gives both bounds and the band between them.

================================  =================================  ==================================
Interval before the core reset    Specification before               Specification now, and sweep
================================  =================================  ==================================
under 40 ns                       lost                               lost
40 to 60 ns                       lost                               sent or lost, by phase
60 ns and more                    sent                               sent
================================  =================================  ==================================

The README's weakness line now says that the bounds are checked only at RTL in the FIFO's unit bench. The edge is
still a weakness for that reason, not because the design and the specification differ.

Survivor 110 against the sweep
------------------------------

A copy of the RTL in which ``u_core_rst_link.stage2_q`` has no reset, as survivor 110 of the mutant check makes it,
kept in the build folder and outside the repository, fails the sweep with 611 errors. Its edge lies one
``link_clk`` cycle earlier, at the phase plus 20 ns, so it sends reports committed from 20 ns before the reset on. In
the sweep, which starts at 30 ns, it loses nothing over 39.5 ns, and at phases under 10 ns it sends every report. The mutant check runs only the testbench, so its draw does
not change, and the verdict "free" in the mutant record stands for checks at the ports.

Bench and cases
---------------

The testbench has no check of the 60 ns rule, nor of the new bounds. In ``core_reset`` it expects every report made
before the reset, and the case generator requires the one report before the reset to take its counters at least 16
sample windows (about 17 us) before it. No case places a commit within 60 ns of a core reset. The bounds that the
testbench applies at a link reset (Syenite-BRX testbench, Link reset runs) are a separate rule and are not affected.

Not checked
-----------

- The sweep is at RTL, without delays. In the layout the count's path into ``u_commit_sync`` (bounded at 8.51 ns by
  the constraints) and the reset's path from ``core_rst_n`` to ``tracking_q`` (bounded at 23.404 ns) move both bounds
  by the difference of the two delays. We did not measure them on a routed layout.
- A synchronizer that samples the count in its change may resolve to the old value, which acts as a phase near 20 ns
  instead of near 0. That keeps the outcome inside the band, apart from the first stage's own setup window, which adds
  to the delays above.
- ``m_axis_tready`` was high throughout. A stalled link only delays the words of a report in the frozen view, because
  the link side sends up to that view whatever the stall, but no trial stalled it.
