.. ===========================================================================
.. runs.rst
.. Table of layout runs
.. ===========================================================================

===========
Run table
===========

Each run is listed with the last stage it reached and its figures at that
stage. Setup figures are at the slow corner in the func mode and hold
figures at the fast corner. A record of each run that decided something
is kept beside this table.

=====  =========  ==========  ========  ========  ========  ==========  =====  ===========  ==========================
run    commit     stage       WNS (ns)  TNS (ns)  hold WNS  overflow    DRC    area (um2)   note
=====  =========  ==========  ========  ========  ========  ==========  =====  ===========  ==========================
001    739f3c2    synthesis   n/a       n/a       n/a       n/a         n/a    951,337      fill width 7 chosen
002    b986d7f    placement   +0.960    0         -0.431    n/a         n/a    1,066,918    ideal clocks; hold before tree
004a   739f3c2    sign-off    +0.732    0         +0.058    none        0      1,084,852    rtl, structure, crossings, load
004b   f97cb95    sign-off    +0.855    0         +0.047    none        0      1,087,813    rtl, slew; SRAM clock 2.196 ns
005    fc75779    sign-off    +0.879    0         +0.123    none        0      1,091,919    SIGNOFF PASS, own checks pass
006    f2c9346    sign-off    +0.879    0         +0.123    none        0      1,091,919    make signoff from a clean checkout
=====  =========  ==========  ========  ========  ========  ==========  =====  ===========  ==========================
