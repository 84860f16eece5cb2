place-3: RTL update of the drop report
======================================

The RTL of the drop report and the queue state changed between place-2 and
place-3, and the flow was run again with the same settings. The worst path
moved to the report window's 32-bit time compare:

::

    u_enqueue.u_drop_report.window_first[31]$_DFF_P_/D  required 1078.5  arrival 2265.8  slack -1187.3

The next-head loop closes with 208 ps over 102 um of wire, and every port
budget is met. The ring crossing misses its one-period bound by up to 276 ps
at ``u_config.cfg_window``. These misses are in the RTL's logic depth and go
back to its owners. Routing, the clock tree and the fast corner were not run.
