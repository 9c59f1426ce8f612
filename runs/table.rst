Runs
====

Slack is at the slow corner (setup) and the fast corner (hold) unless a row
says otherwise. Area includes the 659,570 um2 of the six macros.

========  ======  ==========  =========  ========  ========  ========  =====  ==========
Run       Commit  Stage       WNS (ns)   TNS (ns)  Hold      Overflow  DRC    Area (um2)
========  ======  ==========  =========  ========  ========  ========  =====  ==========
========  ======  ==========  =========  ========  ========  ========  =====  ==========
