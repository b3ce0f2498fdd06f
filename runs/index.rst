Runs
====

The following table lists the runs that decided something. Timing is at the
slow corner after placement, with ideal clocks.

=============================  ===========  ========  ===========  ==========  ========  =====  ========
Run                            Stage        WNS (ps)  TNS (ps)     Hold (ps)   Overflow  DRC    Area um2
=============================  ===========  ========  ===========  ==========  ========  =====  ========
gdm_channel, full RTL          placed       +31.7     0            -8.5 ideal  0.098 GP  --     5,147
gdm_top, run H                 placed       -306.9    -106,245     +5.7 ideal  0.099 GP  --     8,380
gdm_top, first RTL             placed       -233.8    -69,400      +3.0 ideal  0.098 GP  --     8,597
gdm_top, pipelined RTL         placed       +28.8     0            +5.6 ideal  0.098 GP  --     9,667
=============================  ===========  ========  ===========  ==========  ========  =====  ========

Records: ``gdm_channel_placement.rst``, ``gdm_top_placement.rst`` and
``staging_depth.rst``. No run has reached the clock tree or routing, so
there is no DRC count yet.
