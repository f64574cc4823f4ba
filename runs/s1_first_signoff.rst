=============================
S1: first whole sign-off run
=============================

S1 ran ``make final`` and then the whole sign-off command on a clean clone of ef1079b
(FRAC_BITS 10, 10 um gap between the macro columns), with four cores. It was stopped
after 85 minutes, with the extra DRC rules still running, once every other class of
result was known.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - lock, design, size, bench, placement, coverage, antenna, grid, equiv,
       parasitics, slack, corners, lvs, macros, routing, exceptions, constrained,
       clocks, sdc
     - pass
     -
   * - structure
     - fail
     - ``apb_addr[1:0]`` unread, not listed
   * - crossings
     - fail
     - the shift-mode entry for ``scan_en`` matched no crossing
   * - power, ir
     - error
     - the bench judged ``scan_out`` in functional mode, which fails on every netlist
   * - electrical
     - fail
     - ten pins over 1.5 ns of slew at the slow corner (see F13)
   * - gatesim, mutants, rtl, drc
     - stopped
     - the gate simulations failed on ``scan_out`` as power did; the main DRC rules and
       four of six extra rule sets had no marker when stopped

Slack at extraction, worst over all paths:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ns)
     - Hold (ns)
   * - func
     - slow
     - +0.153
     - +0.146
   * - func
     - typical
     - +2.830
     - +0.067
   * - func
     - fast
     - +3.422
     - +0.035
   * - shift
     - slow
     - +7.133
     - +0.146
   * - shift
     - fast
     - +8.106
     - +0.035

Fixes that followed: the two APB byte-address bits are listed under ``[[allow]]`` with
their reason, the ``scan_en`` crossing entry is gone, the bench no longer judges
``scan_out`` (the interface specification defines it only in scan shift), and the macro
columns moved 30 um apart (F13). The next whole run leaves out the kit's extra DRC rules,
as a release run does at this size, because they took over an hour on one core each.
