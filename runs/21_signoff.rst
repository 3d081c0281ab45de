=========================================
Run 21: sign-off of both grades, layout E
=========================================

Layout E of run 20 (flow of commit 81a18d4, final DEF MD5 b8657141...)
was judged by ``signoff/wigton_tq_178.toml`` and ``signoff/wigton_tq.toml``
side by side at four threads, with ``--record``. The 148.5 MHz run had
every check, the kit's extra DRC rules included. The first 178.2 MHz run
was stopped in its drc check, which repeated the other's on the same
GDS, and was run again without drc.

Results
=======

Every check passed in both runs but faults, which is explained below.
The figures are listed below.

==========================================  ==========  ==========
Figure                                      178.2 MHz   148.5 MHz
==========================================  ==========  ==========
Setup, slow, func (ns)                      +0.052      +0.843
Setup, slow, shift (ns)                     +1.686      +2.686
Hold, fast (ns)                             +0.029      +0.029
Hold, slow (ns)                             +0.179      +0.179
Power on the workload, typical (mW)         71.24       60.18
Clock power (mW)                            14.39       12.09
SRAM power (mW)                             13.28       11.34
Static IR drop, worst rail                  0.47%       0.40%
Mean clk arrival, slow (ns)                 1.788       1.788
Port skew, clk (ns)                         0.144       0.144
Clock pin slew, typical (ps)                149.6       149.6
Coverage, lines and branches                99.7%,      99.7%,
                                            99.2%       99.2%
Mutants caught, all and control             27 of 30,   27 of 30,
                                            18 of 20    18 of 20
DRC with the kit's extra rules              not run     0
max_delays_ns                               5           6
==========================================  ==========  ==========

The worst setup path at 178.2 MHz is a read of u_surv_bank_0 into
rdata[3]:

::

    Startpoint: u_surv_bank_0.u_macro
    Endpoint: u_surv_bank_0.rdata[3]$_DFF_PP0_
                                            0.0518   slack (MET)

Survivor bank 0 had the smallest early offset of the six SRAMs at the
tree stage, 0.471 ns against its aim of 0.43 ns.

Faults
======

Both runs were given the build folder as an absolute path, so each
fault's ``build`` step planted its bad input into the shared build
instead of the copy that the sign-off command makes, and the two runs
planted into it at the same time. The faults check then failed in both,
with the checks failing without their fault:

::

    error targets_bad_layout: the command fails without the fault:
        FAIL pins 4 of 4 ports differ: coef_valid coef_ready scan_en VDD
    fail random_start_scans_17_apart: the command exited with 2 and did
        not print 'terminal scans less than 18 cycles apart'

The other checks had read the build before the faults ran. The build
was discarded. In the clean clone of run 22, with the build folder given
as ``build``, the faults check alone passed 14 of 14 in 46 s, and the
release runs of ``make release`` give it as the Makefile does.

The figures above were recorded in runs/signoff.csv, which the release
run's record check compares.
