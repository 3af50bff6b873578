SRAM access power
=================

Each SRAM's read and write energy sits on its clock pin, under ``when`` states of the enable, write and read pins
(``A_MEN``, ``A_WEN`` and ``A_REN``, and ``B_*`` for the second port of the hit-map memory). The sign-off power group
weighs each state by the product of those pins' duties, as if they were independent, while the wrappers drive read as
enable and not write. A read of a transform memory, which is enabled in 31% of the cycles and reads in 15%, is then
counted in 0.314 x 0.154 x 0.840 = 4.1% of the cycles. The run power_estimate found this on release 1.0. In release
1.1, whose memories are enabled only for an access, the enables' duties are lower and the product leaves out more.

We now count every read and write in the sign-off workload and price them at the Liberty energies, take off what
the engine gave the clock pins, and hand the rest to sign-off as each macro's added power (``power.macro_mw``).

Method
------

``make sram-power`` runs the bench's ``workload`` case as the sign-off workload and the workload activity run it
(seed 1, ``core_clk`` at 8.51 ns, the simulator's Verilator front end), with a VCD of the six macros' own pins in place
of the SAIF. The sign-off configuration sets no window in ``[power]``, so the whole run of 2,146,783.660 ns is priced.
``scripts/sram_access.py`` takes the state of the enable, write and read pins at each rising clock edge of each port
and counts the states. Only three occur: idle, read (enable and read) and write (enable and write).

The energies come from the kit's typical views (``*_typ_1p20V_25C.lib``), the corner of the power group. The script
rebuilds the engine's own figure for each macro from the sign-off run's activity and the same Liberty, with the
engine's rule: every ``internal_power`` group at the mean of its rise and fall energies, times the pin's transition
density, times its condition's probability from the product of duties. For release_1_1 it matches the power table's
internal power of every macro within 0.05%, and of the transform memories within one part in a million, so the clock pins' share that
it subtracts is the one the engine counted. The other pins' energies (address, data, enables) stay as the engine
gives them.

The script also fails if the counted run and the sign-off workload differ in length by more than 0.1%, if a clock
pin's counted edges differ from its sign-off activity by as much, or if a pin's share of high edges differs from its
gate-level duty by more than 0.002. On release_1_1 the RTL counts give the gate-level duties to six digits (38,802
reads of ``u_fft.u_mem0`` against a read duty of 0.153814 over 252,265 cycles).

The values go to ``signoff/syenite_brx.sram.toml``, which ``signoff/syenite_brx.toml`` includes. The file is made
again from the last sign-off run whenever the RTL, the workload or the memories change.

Figures
-------

The run ``sram_access_power`` is ``make sram-power THREADS=3 SIM_THREADS=3
POWER_RUN=/var/cache/syenite-brx/release11/syenite_brx/signoff POWER_RUN_NAME=release_1_1`` at commit 163f716 (the
same counts and values as at f506274, where the file was first made), with the counts in
``build/syenite_brx/sram_access`` of the build folder ``srampower``. Energies are in pJ a cycle and powers in
mW.

===================================  ======  ======  ======  ======  ========  ========  ========
Instance (``u_macro``)               Reads   Writes  Read    Write   Liberty   Engine    Missing
                                                     energy  energy  access    access
===================================  ======  ======  ======  ======  ========  ========  ========
``u_fft.u_mem0`` (512x32)            38,802  40,335  36.010  42.317  1.4459    0.4374    1.0085
``u_fft.u_mem1`` (512x32)            35,840  37,272  36.010  42.317  1.3359    0.3763    0.9596
``g_set[0].u_state_mem`` (256x64)    5,908   5,920   49.634  63.437  0.3115    0.0168    0.2948
``u_hitmap.u_mem`` (2P 512x16)       197     743     19.566  23.467  0.0099    0.0002    0.0097
``g_set[0].u_doppler_mem`` (512x32)  22      22      36.010  42.317  0.0008    0.0000    0.0008
``g_set[0].u_bits_mem`` (512x16)     14      14      19.566  23.467  0.0003    0.0000    0.0003
Total                                                                3.1043    0.8307    2.2736
===================================  ======  ======  ======  ======  ========  ========  ========

The hit-map memory reads on port A and writes on port B. The added power per macro, as the generated file gives it:

=====================================  =========  ========  ==========
Macro                                  Instances  macro_mw  Added (mW)
=====================================  =========  ========  ==========
``RM_IHPSG13_1P_512x32_c2_bm_bist``    3          0.65629   1.96887
``RM_IHPSG13_1P_256x64_c2_bm_bist``    1          0.29478   0.29478
``RM_IHPSG13_2P_512x16_c2_bm_bist``    1          0.00968   0.00968
``RM_IHPSG13_1P_512x16_c2_bm_bist``    1          0.00028   0.00028
Total                                                       2.27361
=====================================  =========  ========  ==========

Release 1.1 on the corrected basis:

==========================  ==============  ==============
Figure (mW)                 release_1_1     so-power
==========================  ==============  ==============
``power_mw``                7.370           9.644
``macro_power_mw``          0.884           3.157
``internal_power_mw``       5.244           5.244
==========================  ==============  ==============

``so-power`` is ``signoff run signoff/syenite_brx.toml -D build=/var/cache/syenite-brx/release11/syenite_brx --only
power -j 3 --out build/so-power`` with the generated file included. It reads release_1_1's final layout, runs the
gate-level workload again and reports:

::

    PASS  power        4 of 4 items passed, 180 s
    figures: power_mw=9.6436

9.644 mW is release_1_1's 7.370 mW plus the 2.274 mW added. Sign-off adds ``macro_mw`` to ``power_mw``,
``macro_power_mw`` and the workload's energy only, and its power table and the internal, switching and leakage figures
are unchanged. The 18.0 mW goal is still met. Release
1.0's 22.58 mW lacked about 1.92 mW on the same count (run record *Power estimate at the clock tree*), so on the
corrected basis release 1.1 draws about 61% less than release 1.0 rather than 67%.

Sharing over one macro
----------------------

``power.macro_mw`` is given per macro and added to every instance of it. The three instances of the 512x32 macro need
1.0085, 0.9596 and 0.0008 mW, and each is given their mean, 0.6563 mW. The total is exact to 0.00002 mW, but by
instance ``g_set[0].u_doppler_mem`` is 0.655 mW high and ``u_fft.u_mem0`` and ``u_fft.u_mem1`` are 0.352 and 0.303 mW
low. A breakdown by unit therefore shows ``g_set[0]`` 0.655 mW high and ``u_fft`` as much low, and the IR check draws
about 0.55 mA at the Doppler memory on the south edge that belongs to the transform memories at the west end. The
other three macros have one instance each and no such error.

``make power-breakdown`` puts the added power onto the macros from the same file (``POWER_ADDED``), so that its rows
add up to the run's total again. On ``so-power`` it passes at 9.644 mW, and it fails on release_1_1's own run with the
file given, whose total lacks the added part (``POWER_ADDED=`` reads that run as before, at 7.370 mW).

Fault runs
----------

``make sram-power-fault``, which ``make sram-power`` runs first, feeds the script counts without one memory and the
sign-off activity without one read enable. Each must fail for its own reason:

::

    caught: FAIL sram access power: build/syenite_brx/sram_access/fault/missing_memory.tsv: no accesses counted for u_fft.u_mem1.u_macro port A
    caught: FAIL sram access power: no activity for u_fft.u_mem0.u_macro.A_REN

The trace and the count take under a minute, and the pricing under a second.

Not checked
-----------

- The added power is fixed in the file and holds for release_1_1's RTL and workload. A sign-off run on changed RTL or
  a changed workload keeps these values until ``make sram-power`` is run on that run's output, and nothing checks
  that the file is current. Made from a run whose activity differs from the counted workload, the script fails its
  duty check.
- Only the clock pins' access energy is corrected. The address, data and mask pins also carry ``when`` states on the
  enable, and stay weighted by the engine's product; they come to under 0.02 mW a memory.
- The IR drop with the added power was not run here (only the power group ran), and the sign-off output of
  release_1_1 was only read.
