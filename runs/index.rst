.. ------------------------------------------------------------------
.. index.rst      Table of the flow runs
.. ------------------------------------------------------------------

=========
Flow runs
=========

1 Runs
======

Each run of the physical flow is listed below with the stage it reached.
Slacks are the flow's own, at the slow corner with ideal clocks and
placement parasitics, before any timing repair, so they are estimates until
the clock tree and routing exist. Overflow is the global router's, where it
ran. Area is the standard-cell area, macros excluded.

========  ==================  ========  ========  =========  ========  =====  ==========  ===========================
Run       Stage reached       WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC    Area (um2)  Record
========  ==================  ========  ========  =========  ========  =====  ==========  ===========================
place-01  Global placement    --        --        --         0         --     805,189     place-01.rst
place-02  Global placement    -1.66     -10.10    -0.59      --        --     859,309     place-01.rst
========  ==================  ========  ========  =========  ========  =====  ==========  ===========================

The slacks of place-01 were not kept. Its overflow comes from a trial
global route of its placement outside the flow.
