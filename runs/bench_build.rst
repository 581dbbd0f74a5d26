.. ---------------------------------------------------------------
.. bench_build.rst  Testbench compile time under sign-off
.. ---------------------------------------------------------------

=========================================
Run bench-1: testbench compile time
=========================================

1. Failing result
=================

The first ``signoff run --only lock,design,bench`` of the partition had not
finished building the testbench after about 27 minutes, far beyond the 20
minutes that CI aims at for all of its work. One generated C++ file was
14 MB.

2. Diagnosis
============

Every test was called from one initial process, and the simulator inlines
every task into the process that calls it. The whole bench became one
coroutine of 153,511 lines, which the C++ compiler optimizes very slowly.
The RTL alone builds in under a minute on four threads.

3. Fix
======

Each test now runs in an initial process of its own, started after the
common reset sequence. The largest process is now about 46,700 lines.

4. Figures before and after
===========================

============================== ============== ==============
Figure                         One process    One per test
============================== ============== ==============
Largest generated function     153,511 lines  46,765 lines
C++ build, four threads        over 27 min    2 min 8 s
Sign-off bench, top, whole     not finished   3 min 34 s
Eleven runs, simulation        about 27 s     about 27 s
============================== ============== ==============

The same eleven runs pass before and after.
