.. ===========================================================================
.. runs.rst
.. Table of layout runs
.. ===========================================================================

===========
Run table
===========

Each run is listed with the last stage it reached and its figures at that
stage. Runs marked "edits" were built from the work tree between commits,
and their changes are described in the record of their run. Setup figures are at the slow corner in the func mode and hold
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
007a   6d5a1f1    finish      +0.803    0         +0.139    none        0      1,092,124    rebuild here; clk to 2.762 ns
007b   edits      finish      +0.719    0         +0.122    none        0      1,094,183    SRAM pins down to 2.168 ns
007c   edits      finish      +0.635    0         +0.139    none        0      1,092,537    late gates fed directly
007d   edits      finish      +0.293    0         +0.138    none        0      1,093,103    feed buffers at the gates
007e   0587334    sign-off    +0.749    0         +0.115    none        0      1,094,190    SIGNOFF PASS; vias as shorts
007f   2e3e6d5    sign-off    +0.747    0         +0.106    none        0      1,094,936    SIGNOFF PASS; Liberty 3.4%
007g   edits      global rt   +0.844    0         -0.058    none        n/a    1,092,412    feed moved up; stopped
007h   edits      finish      -0.152    -0.291    +0.127    none        0      1,095,987    line-timing paths; window ok
007    232580b    sign-off    +0.539    0         +0.129    none        0      1,095,996    SIGNOFF PASS, own checks pass
008    b83656c    sign-off    +0.539    0         +0.129    none        0      1,095,996    release 1.0, clean checkout
009a   edits      finish      +0.694    0         +0.140    none        0      1,103,736    gates; blanking 4.83 mW
009b   edits      finish      +0.599    0         +0.137    none        0      1,101,403    more gates; 4.15 mW
009c   c7129f2    sign-off    +0.817    0         +0.138    none        0      1,103,337    crossings fail; 4.32 mW
010    5e755f4    sign-off    +0.616    0         +0.136    none        0      1,117,977    release 1.1; 59.6 mW
011    5e755f4    sign-off    +0.616    0         +0.136    none        0      1,117,977    release 1.1, clean checkout
012    1477794    synthesis   n/a       n/a       n/a       n/a         n/a    959,940      root and tap gates, RTL runs
013a   973bf50    finish      +0.521    0         +0.114    none        0      1,122,021    net names clash; 132 arcs
013b   c179b95    sign-off    +0.600    0         +0.114    none        0      1,122,021    araddr[6] fast arc 7.3%
013c   f069cbe    sign-off    +0.591    0         +0.115    none        0      1,122,083    release 1.2; 3.77/2.58 mW
014    d60cf83    sign-off    +0.591    0         +0.115    none        0      1,122,083    release 1.2, clean checkout
015    8fc608f    sign-off    +0.580    0         +0.116    none        0      1,133,840    release 1.3; spares, 2 arcs
016    3dcb352    sign-off    +0.580    0         +0.116    none        0      1,133,840    release 1.3, clean checkout
017    1948097    sign-off    +0.580    0         +0.116    none        0      1,133,840    release 1.3.1, metal ECO
018    20d1b7e    sign-off    +0.580    0         +0.116    none        0      1,133,840    release 1.3.1, clean checkout
019    5a1de89    sign-off    +0.449    0         +0.113    none        n/a    1,132,167    150 MHz trial; 9 arcs apart
020a   8500471    sign-off    +0.535    0         +0.109    none        0      1,142,433    150 MHz; blanking 3.95 mW
020b   39476eb    sign-off    +0.517    0         +0.125    none        0      1,136,854    gate tree; blanking 3.34 mW
020c   8500471    finish      +0.085    0         +0.116    none        0      1,137,491    density 0.62; 3.95 mW
020d   39476eb    finish      +0.066    0         +0.126    none        0      1,136,878    gate tree, 0.62; 3.39 mW
021    8c3f1a3    sign-off    +0.486    0         +0.112    none        n/a    1,140,015    CORDIC in 13 stages
022    8bdae9b    sign-off    +0.522    0         +0.114    none        0      1,138,928    tie in read decode; 13 arcs
023    054c026    sign-off    +0.542    0         +0.114    none        0      1,135,729    METAL after rdata; arcs pass
024    1a6b167    sign-off    +0.383    0         +0.120    none        0      1,136,740    release 1.4; SIGNOFF PASS
025    1a6b167    timing      +1.016    0         +0.120    none        n/a    1,136,740    run 024 at 137 MHz
026    d07a588    sign-off    +0.383    0         +0.120    none        0      1,136,740    release 1.4, clean checkout
027    932d3c2    placement   +0.446    0         -0.381    n/a         n/a    1,103,273    compact; first placement
028    274241b    sign-off    +0.404    0         +0.118    none        0      1,136,633    compact; clk to 2.770 ns
029    fa536ef    sign-off    +0.510    0         +0.119    none        0      1,141,390    two trunks; spares 139.6
030    274241b    DRC         n/a       n/a       n/a       n/a         0      1,136,740    drop-in; kit's extra rules
031a   edits      finish      +0.228    0         +0.124    none        0      n/a          42 groups; clk to 2.681 ns
031b   0f5ae43    finish      +0.224    0         +0.096    none        0      n/a          compact, late gates mended
032    0f5ae43    sign-off    +0.383    0         +0.120    none        0      1,136,740    release 1.5 drop-in; PASS
032    9e53deb    sign-off    +0.296    0         +0.117    none        0      1,145,140    release 1.5 compact; PASS
033    9e53deb    DRC         n/a       n/a       n/a       n/a         0      1,145,140    compact; kit's extra rules
034    746eac4    sign-off    +0.383    0         +0.120    none        0      1,136,740    clean checkout, drop-in
034    746eac4    sign-off    +0.296    0         +0.117    none        0      1,145,140    clean checkout, compact
035    87d7289    synthesis   n/a       n/a       n/a       n/a         n/a    962,421      self-test; high effort
036    edits      sign-off    +0.471    0         +0.119    none        0      n/a          drop-in, new netlist
036    edits      sign-off    +0.220    0         +0.121    none        0      n/a          compact; slew 0.764 ns
037    edits      timing      +1.104    0         +0.119    none        n/a    n/a          run 036 drop-in at 137 MHz
038    facd48d    sign-off    +0.424    0         +0.124    none        0      1,139,590    drop-in; slew 0.568 ns
038    facd48d    sign-off    +0.373    0         +0.107    none        0      1,148,553    compact; slew 0.566 ns
039    facd48d    sign-off    +0.424    0         +0.124    none        0      1,139,590    release build, drop-in
040    7863cd0    sign-off    +0.424    0         +0.124    none        0      1,139,590    release 1.6 drop-in; PASS
040    7863cd0    sign-off    +0.373    0         +0.107    none        0      1,148,553    release 1.6 compact; PASS
041    7863cd0    DRC         n/a       n/a       n/a       n/a         0      n/a          both; kit's extra rules
042    7863cd0    sign-off    +0.424    0         +0.124    none        0      1,139,590    clean checkout; old record
043    1ee772e    sign-off    +0.424    0         +0.124    none        0      1,139,590    clean checkout; exit 0
043    1ee772e    sign-off    +0.373    0         +0.107    none        0      1,148,553    clean checkout, compact
044    1ee772e    timing      +1.057    0         +0.124    none        n/a    1,139,590    run 040 drop-in at 137 MHz
045    6d5394a    synthesis   n/a       n/a       n/a       n/a         n/a    778,367      single-port; trial
046    c9a52cc    finish      n/a       n/a       n/a       n/a         n/a    n/a          release 1.6 layouts; bases match
047    9316500    finish      +0.586    0         +0.122    none        0      n/a          single-port; long nets 37
048    a14a651    sign-off    +0.586    0         +0.122    none        0      949,462      single-port; record; PASS
049    0facc84    sign-off    +0.424    0         +0.124    none        0      1,139,590    drop-in; record; PASS
049    0facc84    sign-off    +0.373    0         +0.107    none        0      1,148,553    compact; record; PASS
050    a14a651    DRC         n/a       n/a       n/a       n/a         0      n/a          single-port; extra rules
051    75a7514    sign-off    +0.586    0         +0.122    none        0      949,462      single-port; release; PASS
051    75a7514    sign-off    +0.424    0         +0.124    none        0      1,139,590    drop-in; release; PASS
051    75a7514    sign-off    +0.373    0         +0.107    none        0      1,148,553    compact; release; PASS
052    0facc84    sign-off    +0.424    0         +0.124    none        0      1,139,590    clean checkout, drop-in; exit 0
052    0facc84    sign-off    +0.373    0         +0.107    none        0      1,148,553    clean checkout, compact
052    0facc84    sign-off    +0.586    0         +0.122    none        0      949,462      clean checkout, single-port
053    33893de    sign-off    +0.424    0         +0.124    none        0      1,139,590    drop-in; pin skew 0.176/0.150
053    33893de    sign-off    +0.373    0         +0.107    none        0      1,148,553    compact; pin skew 0.201/0.160
053    33893de    sign-off    +0.586    0         +0.122    none        0      949,462      single-port; 0.200/0.154
=====  =========  ==========  ========  ========  ========  ==========  =====  ===========  ==========================
