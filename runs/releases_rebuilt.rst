Release 1.2.1 as a change on the rebuilt base
=============================================

The run ``releases_rebuilt`` is ``make signoff SIGNOFF_ARGS=--record`` (``THREADS=8``) on a clean checkout of commit
be4a274. It signs two configurations in turn: release 1.2, the frozen design, with ``signoff/syenite_brx.toml``, and
release 1.2.1, the change ``eco/overflow_count`` on it, with ``signoff/overflow_count.toml``. It took 81 minutes.

Release 1.2.1 (run ``release_1_2_1``, commit 6afe4f5) had made the right change by metal alone, but in the wrong form.
Its RTL, model, cases and benches were edited in place, so no commit held the frozen design and the change apart. Its
base was a routed DEF committed in ``eco/base``, and ``[frozen]`` sat inside the block's own configuration. We moved
it into the form that the requirements give for an ECO:

- ``rtl/``, ``tb/``, ``model/``, ``tests/`` and ``constraints/`` hold release 1.2's sources again (commit 35811df).
  The flow's later additions stay, since they do not change what the base flow builds (see below).
- The change is the folder ``eco/overflow_count``: ``rtl.patch`` (the two lines of ``brx_cluster``), ``tests.patch``
  (model, generator, testbench, unit bench, model tests and their notes), ``change.mk`` (the cases that the copy's
  generator writes again, ``bins`` and ``rate400``, and the unit benches of the changed module) and ``layout.tcl``
  (the layout patch, unchanged). make applies the patches to a copy in ``build/overflow_count/source``, synthesizes
  the copy for ``files.synth``, and runs the layout patch on the rebuilt base.
- The base is rebuilt by make, never unpacked. ``eco/base`` keeps only the SHA-256 of four files of ``release_1_2``'s
  build, and ``make base-check`` compares the rebuild with them.
- ``signoff/overflow_count.toml`` includes the same limits file, names the copy's ``design.json``, holds ``[frozen]``
  against the rebuilt base's final DEF, and sets goals of no cell added, removed, resized or moved and power within
  18.0 mW. ``signoff/syenite_brx.toml`` is release 1.2's configuration again, without ``[frozen]``. Both include the
  block's modes, macros, scan and crossings from ``signoff/syenite_brx.block.toml``. ``signoff lock`` passes with the
  change's configuration present.

Rebuilding the base
-------------------

Before the change, we rebuilt release 1.2 three times on this machine and compared the final DEF, floorplan DEF, slice
report and stitch report with the files of ``release_1_2``:

=========================================================  =======  ============
Build                                                      Threads  Four files
=========================================================  =======  ============
Commit 35811df, clean checkout                             8        equal
Commit 35811df, clean checkout                             4        equal
Release 1.2's sources with the current flow (``make``)     8        equal
=========================================================  =======  ============

The layout stages therefore repeat exactly at 8 and at 4 threads, and the flow's additions since 35811df (the fixed
list of spare tiles, the shared final-stage procedure and the metal-only settings) leave the base unchanged. The
check compares whole files byte by byte, and ``THREADS`` stays pinned at 8 in the Makefile. It was not tried on another
machine. A new version of a tool or a kit file that alters one byte of the DEF would fail it, and the DEFs must then be
compared to find the cause. The GDS is not among the files: the stream writes a date into every structure, and the
rebuilt GDS differs from ``release_1_2``'s in exactly those 3,996 bytes.

In this run::

    PASS base: results/final.def 2389f740fc32922a4b9d541b360e4c79db632ebb0cb1c44bfbba7cf9129fd16a
    PASS base: results/1_floorplan.def 1aad4e4a4a8a6a6af73f002b73d141253261536bab3056b680b3cdd999a180ff
    PASS base: reports/4_slices.rpt 4a6f75dfba58bca269bce4ee1db7b2fca1e09aa49ae81e3bfd391d8e78711a17
    PASS base: reports/6_scan_stitch.rpt 9bd6f2fa9c17124c32abefe9830b879e646bb89f79c1b58b4a39d30362e32a91
    PASS base check: 4 files

``make base-check-fault`` moves one cell of a copy by a site, and the check fails on that file alone::

    caught: FAIL base: build/syenite_brx/base_fault/results/final.def has SHA-256 8afdeea4...362858, the record has
    2389f740...fd16a

The change's final DEF (SHA-256 242778d7...2dde42) and the copy's synthesized netlist (c6acb4d2...94849f) are the same
files as in ``release_1_2_1``.

Verdicts
--------

::

    signoff 1.6d: syenite_brx (block, ihp-sg13g2)
    OPEN  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught
    PASS  drc          3 of 3 items passed
    PASS  goals        4 of 4 items passed
    SIGNOFF OPEN syenite_brx (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels,
    faults, record

    signoff 1.6d: overflow_count (block, ihp-sg13g2)
    PASS  frozen       12 of 12 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    OPEN  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught
    PASS  drc          3 of 3 items passed
    PASS  goals        8 of 8 items passed
    SIGNOFF OPEN overflow_count (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults,
    record

Release 1.2 passes the same 28 checks as in ``release_1_2``, and the change passes the same 29 as in
``release_1_2_1``, ``frozen`` among them. ``equiv`` proves the patched netlist equal to the copy's synthesis, and
``rtl`` proves it against the copy's RTL. The goals of the change passed: 0 cells added, removed, resized and moved,
and 9.5745 mW against 18.0. The mutant draw over all modules is open in both at 25 of 30 against 26, with the same
survivors (0, 9, 10, 11 and 18) and the control draw at 18 of 20, so the block is not signed off. The change's row in
``signoff/pending`` carries the same reason as the frozen design's. Every project check after each sign-off run
passed: the base check, the scan flush and four-state runs of each final netlist, the layout checks, the clock skew,
the views read back, the current density, the known risks, the integration figures and the chip grid trial.

Before and after
----------------

Every figure of the sign-off reports is the same as in the earlier run of the same release, to the last digit. The
one exception is the bench's wall time, which follows the machine's other work. The columns headed "here" are
this run.

====================================  ===============  ================  =================  ==================
Figure                                ``release_1_2``  release 1.2 here  ``release_1_2_1``  release 1.2.1 here
====================================  ===============  ================  =================  ==================
Checks passed                         28               28                29                 29
Power, workload, typical (mW)         9.57449          9.57449           9.57451            9.57451
Setup slack, slow (ns)                +1.166           +1.166            +1.166             +1.166
Hold slack, fast (ns)                 +0.103           +0.103            +0.103             +0.103
Clock skew, slow, sign-off (ns)       0.215            0.215             0.216              0.216
Placed cells                          34,143           34,143            34,143             34,143
Synthesized cells (``files.synth``)   27,072           27,072            27,067             27,067
Wire length (mm)                      1,799.8          1,799.8           1,801.4            1,801.4
Cells added, removed, resized, moved  --               --                0, 0, 0, 0         0, 0, 0, 0
Nets rerouted                         --               --                16                 16
Mutants, all and control draws        25 and 18        25 and 18         25 and 18          25 and 18
Bench, twelve runs (s)                42.3             46.5              42.7               36.8
====================================  ===============  ================  =================  ==================

Record file
-----------

``runs/signoff.csv`` keeps its rows by configuration name, so both are kept in one file. A trial with ``--only bench
--record`` under each name first showed that a run of one name leaves the other name's rows alone. The rows of
``syenite_brx`` now carry release 1.2's figures from this run, where before they carried ``release_1_2_1``'s, and the
rows of ``overflow_count`` carry release 1.2.1's.

CI
--

CI now builds the whole base, checks it and its bad input, and runs the change's tests, patch check and routed layout.
The change's mutant draw takes about five minutes and is left to ``make signoff``. ``.ci/run`` with an empty HOME on
a clean checkout of d8d6f68 passed in 21 minutes while the second half of this run used the machine beside it, and
on a clean checkout of 54d6d16 in 19 minutes 53 seconds with the machine otherwise idle.

Commit d8d6f68 came after the run. It changes only when the simulation include reads the change's ``design.json``:
before the change's first build, make printed a Python error for each of four variables that no target of the change
used, and the run's log shows them. No result depends on it.

Not checked
-----------

- The base's rebuild on another machine.
- The change's mutant draw in CI.
- Release 1.2.1's form at commit 6afe4f5 was not run again here. Its run ``release_1_2_1`` stands, and its final DEF and
  netlist are the same files as this run's.
