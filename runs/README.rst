====
Runs
====

One row for each run that decided something. Slack is setup at the slow
corner with ideal clocks unless the stage says otherwise. The records
beside this file give the tools' lines, the causes and the fixes.

==============  ========  ===============  =========  =========  ======  ========  ====  ==============  =========================================
Run             Recorded  Stage reached    WNS ns     TNS ns     Hold    Overflow  DRC   Cell area um2   Record
==============  ========  ===============  =========  =========  ======  ========  ====  ==============  =========================================
synth 21:13     6b134c8   synthesis        n/a        n/a        n/a     n/a       n/a   664,147         ``synth.rst``, first counts
floorplan       8380cf8   floorplan        n/a        n/a        n/a     n/a       n/a   n/a             ``floorplan.rst``
pdn             5293e27   power grid       n/a        n/a        n/a     n/a       n/a   n/a             ``pdn.rst``
place 21:35     0e747f5   placement        -7.45      -6,512     n/a     n/a       n/a   n/a             ``place.rst``, plain placement
place 21:35     0e747f5   placement        -2.76      -1,354     n/a     n/a       n/a   n/a             ``place.rst``, timing-driven
place 22:38     0e747f5   placement        -1.061     -28.3      n/a     n/a       n/a   n/a             ``place.rst``, rebuffer chains kept
place 23:13     0e747f5   placement        -0.322     -10.78     n/a     n/a       n/a   908,323         ``place.rst``, chains removed
groute 23:13    d2c8d5b   global route     -1.508     -438       n/a     0         n/a   908,323         ``groute.rst``, no repair at this stage
place 01:25     1bb4238   placement        -0.210     -10.19     n/a     n/a       n/a   n/a             ``place.rst``, record pair moved, slews held to 1 ns
groute 01:25    1bb4238   global route     -1.271     -488       n/a     0         n/a   n/a             ``groute.rst``, no repair at this stage
iqc place       1bb4238   placement        -0.653     -29.44     n/a     n/a       n/a   n/a             ``fulmar_mfa_iqc.rst``
iqc groute      1bb4238   global route     n/a        n/a        n/a     950       n/a   n/a             ``fulmar_mfa_iqc.rst``, overflow in the west
place 02:40     6490371   placement        -0.283     -9.56      n/a     n/a       n/a   n/a             ``place.rst``, outline from 920,000 um2, slews 0.75 ns
groute 02:40    6490371   global route     -1.28      n/a        n/a     0         n/a   n/a             ``groute.rst``, no repair at this stage
iqc place 2:40  6490371   placement        -0.208     -7.78      n/a     n/a       n/a   n/a             ``fulmar_mfa_iqc.rst``
iqc groute      6490371   global route     -1.86      n/a        n/a     0         n/a   n/a             ``fulmar_mfa_iqc.rst``
cts first       57dae9d   clock tree       -0.534     -37.6      +0.013  n/a       n/a   996,051         ``cts.rst``, first tree, old outline, old RTL
cts frozen      2283f19   clock tree       -0.358     -6.81      +0.078  n/a       n/a   n/a             ``cts.rst``, outline for 52%, RTL frozen
iqc cts         2283f19   clock tree       -0.171     -3.67      +0.064  n/a       n/a   n/a             ``cts.rst``
grt             f26e4fa   global route     -1.355     -106.6     -0.090  0         n/a   n/a             ``route.rst``, global-route estimate
iqc grt         f26e4fa   global route     -1.732     -120.6     -0.145  0         n/a   n/a             ``route.rst``, global-route estimate
signoff 1       f26e4fa   sign-off         -0.705     -29.3      -0.046  0         110   1,007,411       ``signoff.rst``, first full run
iqc signoff 1   f26e4fa   sign-off         -1.018     -34.7      +0.034  0         108   1,083,796       ``signoff.rst``, first full run
signoff 2       9346610   sign-off         -0.705     -29.3      -0.046  0         12    1,007,357       ``signoff.rst``, rerouted without the stray diodes
iqc signoff 2   9346610   sign-off         -1.018     -34.7      +0.034  0         12    1,083,796       ``signoff.rst``, rerouted without the stray diodes
eco c1          125e3f2   ECO, route       -0.467     -24.7      +0.035  0         n/a   n/a             ``closure.rst``, flow's extraction
iqc eco c1      125e3f2   ECO, route       -0.569     -15.0      -0.060  0         n/a   n/a             ``closure.rst``, flow's extraction
signoff c1      125e3f2   sign-off         -0.774     n/a        met     0         0     n/a             ``closure.rst``, netlist checks stopped
iqc signoff c1  125e3f2   sign-off         -0.670     n/a        -0.017  0         0     n/a             ``closure.rst``, netlist checks stopped
A place         b8763aa   placement        -0.192     -9.31      n/a     n/a       n/a   n/a             ``closure.rst``, round 2, sign-off's capacitance scale
A cts           b8763aa   clock tree       -0.264     n/a        +0.079  n/a       n/a   n/a             ``closure.rst``, round 2
A grt           b8763aa   global route     -1.611     n/a        +0.051  0         n/a   n/a             ``closure.rst``, repeaters kept, global-route estimate
A drt           bfaf595   detailed route   -0.845     -38.4      -0.008  0         0     n/a             ``closure.rst``, extracted, Liberty 0.1.4
A eco           bfaf595   ECO, route       -0.550     n/a        +0.043  0         0     n/a             ``closure.rst``, incremental ECO at 3 threads
A signoff       bfaf595   sign-off         -0.302     n/a        +0.076  0         0     1,029,852       ``closure.rst``, netlist checks pass, not recorded
C place         1d18651   placement        -0.295     -8.67      n/a     n/a       n/a   n/a             ``closure.rst``, fitted wire RC
C cts           1d18651   clock tree       -0.400     -6.76      +0.064  n/a       n/a   n/a             ``closure.rst``, useful skew
C grt           1d18651   global route     -1.038     -43.7      -0.001  0         n/a   n/a             ``closure.rst``, global-route estimate, Liberty 0.1.3
C drt           1d18651   detailed route   -0.456     -6.42      +0.032  0         0     n/a             ``closure.rst``, extracted
C eco           1d18651   ECO, route       -0.111     -0.54      +0.056  0         0     n/a             ``closure.rst``
C signoff       1d18651   sign-off         -0.111     n/a        +0.056  0         0     1,015,638       ``closure.rst``, recorded, 26 checks pass
iqc C place     1d18651   placement        -0.379     -13.2      n/a     n/a       n/a   n/a             ``closure.rst``
iqc C cts       1d18651   clock tree       -0.549     -19.8      +0.071  n/a       n/a   n/a             ``closure.rst``
iqc C grt       1d18651   global route     -1.006     -55.3      +0.039  0         n/a   n/a             ``closure.rst``
iqc C drt       1d18651   detailed route   -0.854     -19.8      +0.070  0         0     n/a             ``closure.rst``
iqc C eco       1d18651   ECO, route       -0.724     -22.1      +0.064  0         0     n/a             ``closure.rst``, one antenna net left
D place         b2d4477   placement        -0.169     -4.79      n/a     n/a       n/a   n/a             ``closure.rst``, round 3, by make from synthesis
D cts           b2d4477   clock tree       +0.013     0.00       +0.089  n/a       n/a   n/a             ``closure.rst``, round 3
D grt           b2d4477   global route     -0.703     -33.7      +0.056  0         n/a   n/a             ``closure.rst``, round 3, stopped in detailed route
E place         dede00d   placement        -0.310     -8.18      n/a     n/a       n/a   n/a             ``closure.rst``, round 3, by make from synthesis
E cts           dede00d   clock tree       +0.034     0.00       +0.069  n/a       n/a   n/a             ``closure.rst``, bounded leaves, 72 skewed pins
E grt           dede00d   global route     -0.924     -41.7      -0.016  0         n/a   n/a             ``closure.rst``, global-route estimate
E drt           dede00d   detailed route   -0.246     -4.64      +0.039  0         0     n/a             ``closure.rst``, extracted
E eco1          dede00d   ECO, route       -0.185     -0.52      +0.076  0         0     n/a             ``closure.rst``, first pass
E eco2          d85c478   ECO, route       -0.502     -1.50      +0.074  0         0     n/a             ``closure.rst``, second pass, placement estimates
E signoff       d85c478   sign-off         -0.502     -1.50      +0.074  0         0     1,000,520       ``closure.rst``, recorded, 26 checks pass
iqc E place     dede00d   placement        -0.197     -10.87     n/a     n/a       n/a   n/a             ``closure.rst``, one-stage correction
iqc E cts       9fde70b   clock tree       +0.020     0.00       +0.060  n/a       n/a   n/a             ``closure.rst``, 134 skewed pins
iqc E grt       9fde70b   global route     -0.575     -46.9      +0.034  0         n/a   n/a             ``closure.rst``, global-route estimate
iqc E drt       9fde70b   detailed route   -0.229     -2.46      +0.031  0         0     n/a             ``closure.rst``, extracted
iqc E eco1      9fde70b   ECO, route       +0.010     0.00       +0.049  0         0     n/a             ``closure.rst``, first pass, setup met
iqc E eco2      d85c478   ECO, route       -0.044     -0.10      +0.058  0         0     n/a             ``closure.rst``, second pass, placement estimates
iqc E signoff   d85c478   sign-off         -0.044     -0.10      +0.058  0         0     1,084,620       ``closure.rst``, recorded
F cts           140ee3b   clock tree       +0.036     0.00       +0.069  n/a       n/a   n/a             ``closure.rst``, round 3, stopped at -0.843 routed globally
iqc F cts       140ee3b   clock tree       -0.343     -5.01      +0.091  n/a       n/a   n/a             ``closure.rst``, 15 rebuffers in series, stopped
G place         bee4a7e   placement        -0.310     -8.14      n/a     n/a       n/a   n/a             ``closure.rst``, round 3, make signoff
G cts           bee4a7e   clock tree       +0.036     0.00       +0.069  n/a       n/a   n/a             ``closure.rst``, branch metrics 0.30 ns late
G grt           bee4a7e   global route     -0.367     -12.4      +0.084  0         n/a   n/a             ``closure.rst``, global-route estimate
G drt           bee4a7e   detailed route   -0.109     -0.49      +0.032  0         0     n/a             ``closure.rst``, extracted
G eco1 trial    df10d41   ECO, route       -0.088     n/a        n/a     0         0     n/a             ``closure.rst``, chains removed, reverted
G eco1          3ee8823   ECO, route       -0.076     -0.23      +0.054  0         0     n/a             ``closure.rst``, first pass
G eco2          3ee8823   ECO, route       -0.076     -0.23      +0.052  0         0     n/a             ``closure.rst``, second pass, no setup repair
G signoff       3ee8823   sign-off         -0.076     -0.228     +0.052  0         0     1,001,270       ``closure.rst``, recorded, 29 checks pass
iqc G place     bee4a7e   placement        -0.340     -14.2      n/a     n/a       n/a   n/a             ``closure.rst``
iqc G cts       bee4a7e   clock tree       -0.075     -0.46      +0.091  n/a       n/a   n/a             ``closure.rst``, chain repair without buffers
iqc G grt       bee4a7e   global route     -1.024     -51.7      +0.009  0         n/a   n/a             ``closure.rst``, global-route estimate
iqc G drt       bee4a7e   detailed route   -0.293     -7.30      +0.061  0         0     n/a             ``closure.rst``, extracted
iqc G eco1      3ee8823   ECO, route       -0.158     -1.62      +0.046  0         0     n/a             ``closure.rst``, first pass
iqc G eco2      3ee8823   ECO, route       -0.159     -1.63      +0.051  0         0     n/a             ``closure.rst``, second pass
iqc G signoff   3ee8823   sign-off         -0.159     -1.63      +0.051  0         0     1,086,730       ``closure.rst``, recorded, 29 checks pass
iqc H cts       32ea302   clock tree       +0.014     0.00       +0.091  n/a       n/a   n/a             ``closure.rst``, correction 0.545 ns late
iqc H grt       32ea302   global route     -0.638     -38.6      +0.041  0         n/a   n/a             ``closure.rst``, global-route estimate
iqc H drt       32ea302   detailed route   -0.215     -1.42      +0.065  0         0     n/a             ``closure.rst``, branch metrics; ECO stopped (RSZ-0074)
I place         d7a2bc3   placement        -0.200     -5.66      n/a     n/a       n/a   n/a             ``closure.rst``, round 3, two-cycle path from the pass configuration
I cts           d7a2bc3   clock tree       -0.003     -0.003     +0.081  n/a       n/a   n/a             ``closure.rst``, make signoff
I grt           d7a2bc3   global route     -0.416     -12.2      +0.101  0         n/a   n/a             ``closure.rst``, global-route estimate
I drt           d7a2bc3   detailed route   +0.010     0.00       +0.076  0         0     n/a             ``closure.rst``, extracted, setup met
I eco1 trial    d7a2bc3   ECO, route       +0.010     n/a        +0.076  0         0     n/a             ``closure.rst``, antenna on scan_in[5] left, stopped
I eco1          ac5c543   ECO, route       +0.045     0.00       +0.083  0         0     n/a             ``closure.rst``, port buffers ahead of far delay cells
I eco2          ac5c543   ECO, route       +0.053     0.00       +0.083  0         0     n/a             ``closure.rst``, second pass
I signoff       ac5c543   sign-off         +0.053     0.00       +0.083  0         0     993,880         ``closure.rst``, recorded, SIGNOFF PASS
iqc I place     d7a2bc3   placement        -0.222     -8.23      n/a     n/a       n/a   n/a             ``closure.rst``
iqc I cts       d7a2bc3   clock tree       -0.163     -0.35      +0.092  n/a       n/a   n/a             ``closure.rst``, correction group from 32ea302
iqc I grt       d7a2bc3   global route     -0.781     -51.5      +0.075  0         n/a   n/a             ``closure.rst``, global-route estimate
iqc I drt       d7a2bc3   detailed route   -0.435     -3.73      +0.049  0         0     n/a             ``closure.rst``, ACS phase from the branch metrics
iqc I eco1      ac5c543   ECO, route       -0.012     -0.012     +0.086  0         0     n/a             ``closure.rst``, first pass
iqc I eco2      ac5c543   ECO, route       -0.014     -0.014     +0.083  0         0     n/a             ``closure.rst``, second pass
iqc I signoff   ac5c543   sign-off         -0.014     -0.014     +0.083  0         0     1,071,080       ``closure.rst``, recorded, 29 checks pass, setup open
J cts           191a138   clock tree       +0.080     0.00       +0.081  n/a       n/a   n/a             ``closure.rst``, ACS state registers 0.15 ns late
J grt           191a138   global route     -0.385     -9.00      -0.022  0         n/a   n/a             ``closure.rst``, global-route estimate
J drt           191a138   detailed route   +0.048     0.00       +0.026  0         0     n/a             ``closure.rst``, extracted, setup met
J eco1          191a138   ECO, route       +0.104     0.00       +0.058  0         0     n/a             ``closure.rst``, first pass
J eco2          191a138   ECO, route       +0.098     0.00       +0.059  0         0     n/a             ``closure.rst``, second pass
J signoff       191a138   sign-off         +0.098     0.00       +0.059  0         0     994,574         ``closure.rst``, recorded, SIGNOFF PASS
iqc J cts       191a138   clock tree       -0.022     -0.04      +0.092  n/a       n/a   n/a             ``closure.rst``, ACS state registers 0.15 ns late
iqc J grt       191a138   global route     -0.648     -34.9      +0.058  0         n/a   n/a             ``closure.rst``, global-route estimate
iqc J drt       191a138   detailed route   -0.082     -0.18      +0.077  0         0     n/a             ``closure.rst``, two branch metrics
iqc J eco1      191a138   ECO, route       +0.073     0.00       +0.075  0         0     n/a             ``closure.rst``, first pass
iqc J eco2      191a138   ECO, route       +0.073     0.00       +0.075  0         0     n/a             ``closure.rst``, second pass
iqc J signoff   191a138   sign-off         +0.073     0.00       +0.075  0         0     1,072,002       ``closure.rst``, recorded, SIGNOFF PASS
release         7df681d   sign-off         +0.053     0.00       +0.083  0         0     993,880         ``release.rst``, clean clone, release bars PASS
iqc release     7df681d   sign-off         -0.014     -0.014     +0.083  0         0     1,071,080       ``release.rst``, release bars FAIL on setup
J release       7ed05d1   sign-off         +0.098     0.00       +0.059  0         0     994,574         ``release.rst``, build J, release bars PASS
iqc J release   7ed05d1   sign-off         +0.073     0.00       +0.075  0         0     1,072,002       ``release.rst``, build J, release bars PASS
1.1 release     8229b73   sign-off         +0.098     0.00       +0.059  0         0     994,574         ``release.rst``, clean clone, release bars PASS
iqc 1.1 rel.    8229b73   sign-off         +0.073     0.00       +0.075  0         0     1,072,002       ``release.rst``, clean clone, release bars PASS
K cts           2af3f47   clock tree       +0.076     0.00       +0.070  n/a       n/a   n/a             ``closure.rst``, round 4, shallower tree
K grt           2af3f47   global route     -0.605     -21.5      +0.002  0         n/a   n/a             ``closure.rst``, round 4, CORDIC stage 0
K drt           2af3f47   detailed route   -0.031     -0.06      +0.050  0         0     n/a             ``closure.rst``, round 4
K eco2          2af3f47   ECO, route       +0.120     0.00       +0.051  0         0     n/a             ``closure.rst``, round 4
K signoff       2af3f47   sign-off         +0.121     0.00       +0.052  0         0     984,637         ``closure.rst``, round 4, FAIL on clock fanout and one slew
iqc K cts       2af3f47   clock tree       -0.022     -0.02      +0.070  n/a       n/a   n/a             ``closure.rst``, round 4, shallower tree
iqc K grt       2af3f47   global route     -0.695     -31.6      +0.065  0         n/a   n/a             ``closure.rst``, round 4
iqc K drt       2af3f47   detailed route   -0.188     -2.09      +0.037  0         0     n/a             ``closure.rst``, round 4, correction outputs
iqc K eco2      2af3f47   ECO, route       +0.076     0.00       +0.055  0         0     n/a             ``closure.rst``, round 4
iqc K signoff   2af3f47   sign-off         +0.076     0.00       +0.055  0         0     1,065,574       ``closure.rst``, round 4, FAIL on clock fanout
L cts           cdda014   clock tree       +0.028     0.00       +0.088  n/a       n/a   n/a             ``closure.rst``, round 5, wide nodes split
L grt           74eefb2   global route     -0.560     -22.5      +0.050  0         n/a   n/a             ``closure.rst``, round 5, equal to cdda014's
L drt           cdda014   detailed route   -0.469     -4.33      +0.036  0         0     n/a             ``closure.rst``, round 5
L eco1          bbec151   ECO, route       +0.121     0.00       +0.055  0         0     n/a             ``closure.rst``, round 5, clock trim
L eco2          bbec151   ECO, route       +0.089     0.00       +0.055  0         0     n/a             ``closure.rst``, round 5, second trim
L signoff       bbec151   sign-off         +0.089     0.00       +0.055  0         0     992,092         ``closure.rst``, round 5, recorded, SIGNOFF PASS
iqc L cts       cdda014   clock tree       +0.030     0.00       +0.085  n/a       n/a   n/a             ``closure.rst``, round 5, wide nodes split
iqc L grt       74eefb2   global route     -0.857     -39.3      +0.045  0         n/a   n/a             ``closure.rst``, round 5, router's own overflow
iqc L drt       74eefb2   detailed route   -0.345     -5.42      +0.013  0         0     n/a             ``closure.rst``, round 5
iqc L eco1      bbec151   ECO, route       +0.049     0.00       +0.026  0         0     n/a             ``closure.rst``, round 5, clock trim
iqc L eco2      bbec151   ECO, route       -0.028     -0.05      +0.056  0         0     n/a             ``closure.rst``, round 5, stale port reference
iqc L signoff   bbec151   sign-off         +0.041     0.00       +0.055  0         0     1,078,480       ``closure.rst``, round 5, recorded, SIGNOFF PASS
1.2 release     650301d   sign-off         +0.089     0.00       +0.055  0         0     992,092         ``release.rst``, clean clone, release bars PASS
iqc 1.2 rel.    650301d   sign-off         +0.041     0.00       +0.055  0         0     1,078,480       ``release.rst``, clean clone, release bars PASS
M eco2          027cace   ECO, route       +0.111     0.00       +0.055  0         0     n/a             ``closure.rst``, round 6, port reference after extraction
M signoff       027cace   sign-off         +0.111     0.00       +0.055  0         0     992,058         ``closure.rst``, round 6, recorded, SIGNOFF PASS
iqc M eco2      027cace   ECO, route       +0.007     0.00       +0.056  0         0     n/a             ``closure.rst``, round 6, database equal to L's
U drt           3418eec   detailed route   -0.269     -0.78      -0.013  0         0     n/a             ``closure.rst``, round 7, west tree
U signoff       3418eec   sign-off         +0.144     0.00       +0.046  0         0     997,790         ``closure.rst``, round 7, clock report fails, not kept
iqc U eco2      3418eec   ECO, route       -0.048     n/a        n/a     0         n/a   n/a             ``closure.rst``, round 7, clock report passes, no sign-off run
V ripple        421ebb0   ECO 1, trial     +0.111     0.00       +0.055  0         0     n/a             ``eco1.rst``, ripple carry, result paths +0.884
iqc V ripple    421ebb0   ECO 1, trial     +0.041     0.00       +0.056  0         0     n/a             ``eco1.rst``, ripple carry, result paths +0.412
V eco1 signoff  53af725   sign-off         +0.111     0.00       +0.055  0         0     993,281         ``eco1.rst``, recorded, SIGNOFF PASS
iqc V eco1 s/o  53af725   sign-off         +0.041     0.00       +0.056  0         0     1,079,717       ``eco1.rst``, recorded, SIGNOFF PASS
1.3 release     a69bf8a   sign-off         +0.111     0.00       +0.055  0         0     993,281         ``release.rst``, ECO 1, clean clone, release bars PASS
iqc 1.3 rel.    a69bf8a   sign-off         +0.041     0.00       +0.056  0         0     1,079,717       ``release.rst``, ECO 1, clean clone, release bars PASS
bench           92e27fc   RTL simulation   n/a        n/a        n/a     n/a       n/a   n/a             ``function.rst``
acs8 trial pl.  0e7de10   placement        -0.145     -3.09      n/a     n/a       n/a   n/a             ``acs8.rst``, outline for 905,000 um2
acs8 trial gr.  0e7de10   global route     -1.551     -288       n/a     0         n/a   n/a             ``acs8.rst``, outline for 905,000 um2
acs8 trial cts  0e7de10   clock tree       -0.144     -0.78      n/a     n/a       n/a   881,147         ``acs8.rst``, second tree trial, sets the outline
acs8 place      01d1dd2   placement        -0.183     -4.58      n/a     n/a       n/a   804,024         ``acs8.rst``, frozen outline
acs8 cts        01d1dd2   clock tree       +0.032     0.00       +0.049  n/a       n/a   874,867         ``acs8.rst``, clock report 0.683 and 2.912 ns
acs8 grt        01d1dd2   global route     -0.595     -17.9      -0.122  0         n/a   n/a             ``acs8.rst``
acs8 drt        01d1dd2   detailed route   -0.004     -0.004     -0.070  0         0     n/a             ``acs8.rst``
acs8 eco2       01d1dd2   ECO, route       -0.062     -0.70      +0.064  0         0     n/a             ``acs8.rst``, trim over its limit, none inserted
acs8 signoff    01d1dd2   sign-off         -0.062     -0.70      +0.064  0         0     887,788         ``acs8.rst``, recorded, FAIL on slack alone
acs8 eco3 rep.  01d1dd2   ECO, trial       -0.104     -1.19      +0.065  0         0     n/a             ``acs8.rst``, setup repair, not kept
acs8 eco3 late  01d1dd2   ECO, trial       -0.104     -1.11      +0.065  0         0     n/a             ``acs8.rst``, late capture, bank 3 clock delayed, not kept
acs8 eco3       f83a4a3   ECO, route       +0.054     0.00       +0.065  0         0     n/a             ``acs8.rst``, late capture, memory clock pins left alone
W place         6d82c9e   placement        -0.198     -2.52      n/a     n/a       n/a   n/a             ``measurement.rst``, mended RTL
W cts           6d82c9e   clock tree       -0.038     -0.07      +0.049  n/a       n/a   n/a             ``measurement.rst``
W grt           6d82c9e   global route     -0.680     -14.9      +0.096  0         n/a   n/a             ``measurement.rst``
W drt           6d82c9e   detailed route   -0.091     -0.18      +0.060  0         0     n/a             ``measurement.rst``
W eco2          6d82c9e   ECO, route       +0.087     0.00       +0.053  0         0     n/a             ``measurement.rst``
W signoff       6d82c9e   sign-off         +0.087     0.00       +0.053  0         0     994,567         ``measurement.rst``, recorded, SIGNOFF PASS
iqc W place     6d82c9e   placement        -0.409     -8.23      n/a     n/a       n/a   n/a             ``measurement.rst``
iqc W drt       6d82c9e   detailed route   -0.232     -5.65      +0.044  0         0     n/a             ``measurement.rst``
iqc W eco1      6d82c9e   ECO, route       -0.847     -20.9      +0.047  0         0     n/a             ``measurement.rst``, first pass worsens the CORDIC inputs
iqc W eco2      6d82c9e   ECO, route       -0.479     -9.73      +0.053  0         0     n/a             ``measurement.rst``, no setup repair, not kept
iqc W eco2 buf  6d82c9e   ECO, trial       -1.195     -9.71      n/a     0         0     n/a             ``measurement.rst``, buffering repair, 29 rebuffers in a row
iqc W eco2 siz  e5e7769   ECO, route       -0.196     n/a        +0.053  0         0     n/a             ``measurement.rst``, sizing repair
iqc W signoff   e5e7769   sign-off         -0.196     n/a        +0.053  0         0     1,079,400       ``measurement.rst``, FAIL on slack, not recorded
iqc W eco3 tr.  8205603   ECO, trial       -0.131     -1.77      +0.049  0         0     n/a             ``measurement.rst``, late capture and sizing, not kept
acs8 W place    6d82c9e   placement        -0.195     n/a        n/a     n/a       n/a   n/a             ``measurement.rst``, pins in the planned gap
acs8 W cts      6d82c9e   clock tree       +0.002     0.00       +0.081  n/a       n/a   n/a             ``measurement.rst``, clock report 0.817 and 3.123 ns
acs8 W grt      6d82c9e   global route     n/a        n/a        n/a     17        n/a   n/a             ``measurement.rst``, stopped on overflow
acs8 W cts 2    8440d06   clock tree       +0.023     0.00       +0.089  n/a       n/a   n/a             ``measurement.rst``, clock report 0.455 and 2.694 ns
acs8 W grt 2    8440d06   global route     -0.819     -28.8      n/a     0         n/a   n/a             ``measurement.rst``, 5% upper reserve (2 edges over at 10%)
acs8 X eco      8440d06   ECO, route       +0.142     0.00       +0.058  0         0     n/a             ``measurement.rst``, build X, stages as build W's
acs8 X so 1     8440d06   sign-off         +0.142     0.00       +0.058  0         0     908,826         ``measurement.rst``, FAIL on two memory clock slews
acs8 X eco 2    284a00c   ECO, route       +0.141     0.00       +0.056  0         0     n/a             ``measurement.rst``, memory buffers beside far pins
acs8 X so 2     284a00c   sign-off         +0.138     0.00       +0.056  0         0     908,958         ``measurement.rst``, recorded, SIGNOFF PASS
iqc X place     6d82c9e   placement        -0.409     -8.23      n/a     n/a       n/a   n/a             ``measurement.rst``, as build W's
iqc X cts       ad050a5   clock tree       -0.136     -0.30      +0.084  n/a       n/a   n/a             ``measurement.rst``, west registers on a tree of their own
iqc X grt       ad050a5   global route     -0.572     -25.1      +0.054  0         n/a   n/a             ``measurement.rst``
iqc X drt       ad050a5   detailed route   -0.179     -2.40      +0.079  0         0     n/a             ``measurement.rst``
iqc X eco1 a    ad050a5   ECO, stopped     n/a        n/a        n/a     n/a       n/a   n/a             ``measurement.rst``, GRT-0183 before the rule change
iqc X eco1      ad050a5   ECO, route       -1.109     -28.1      +0.073  0         0     n/a             ``measurement.rst``
iqc X eco2      ad050a5   ECO, route       -0.319     -4.50      +0.048  0         0     n/a             ``measurement.rst``
iqc X eco3      ad050a5   ECO, route       -0.208     -2.79      +0.054  0         0     n/a             ``measurement.rst``, late capture of 15 registers
iqc X signoff   ad050a5   sign-off         -0.208     -2.79      +0.054  0         0     1,083,935       ``measurement.rst``, OPEN on slack and record
iqc Y cts       8e0fc9f   clock tree       -0.136     -0.30      +0.084  n/a       n/a   n/a             ``measurement.rst``, correction 0.70 ns late
iqc Y grt       8e0fc9f   global route     -0.474     -23.3      +0.040  0         n/a   n/a             ``measurement.rst``
iqc Y drt       8e0fc9f   detailed route   -0.062     -0.30      +0.072  0         0     n/a             ``measurement.rst``
iqc Y eco1      8e0fc9f   ECO, route       +0.019     0.00       +0.059  0         0     n/a             ``measurement.rst``
iqc Y eco2      8e0fc9f   ECO, route       +0.034     0.00       +0.045  0         0     n/a             ``measurement.rst``
iqc Y eco3      8e0fc9f   ECO, route       +0.029     0.00       +0.059  0         0     n/a             ``measurement.rst``, clock report 0.333 and 2.591 ns
iqc Y signoff   60e874e   sign-off         +0.029     0.00       +0.059  0         0     1,088,172       ``measurement.rst``, recorded, SIGNOFF PASS
Z place         ebfdb47   placement        -0.243     -4.46      n/a     n/a       n/a   n/a             ``measurement.rst``, deviation-sum mend, clean clone
Z grt           ebfdb47   global route     -1.072     -27.2      +0.057  0         n/a   n/a             ``measurement.rst``
Z drt           ebfdb47   detailed route   -0.742     -11.7      +0.040  0         0     n/a             ``measurement.rst``, a sample read register drives 0.319 pF
Z eco2          ebfdb47   ECO, route       -0.143     -0.14      +0.057  0         0     n/a             ``measurement.rst``, second pass, a rerouted buffer at 0.278 pF
Z eco3          ebfdb47   ECO, route       +0.186     0.00       +0.057  0         0     n/a             ``measurement.rst``, base's third pass with sizing
Z signoff       43b3aec   sign-off         +0.186     0.00       +0.057  0         0     995,091         ``measurement.rst``, make signoff, recorded, SIGNOFF PASS
iqc Y launch    af2360c   ECO, route       +0.038     0.00       +0.053  0         n/a   n/a             ``measurement.rst``, early launch from build Y's placement, trial
iqc Z place     ebfdb47   placement        -0.436     -11.1      n/a     n/a       n/a   n/a             ``measurement.rst``
iqc Z grt       ebfdb47   global route     -0.486     -21.6      +0.005  0         n/a   n/a             ``measurement.rst``
iqc Z drt       ebfdb47   detailed route   -0.164     -1.02      +0.055  0         0     n/a             ``measurement.rst``
iqc Z eco3      ebfdb47   ECO, route       +0.075     0.00       +0.054  0         0     n/a             ``measurement.rst``, clock report: correction offset 0.426 ns
iqc Z signoff   43b3aec   sign-off         +0.075     0.00       +0.054  0         1     1,078,345       ``measurement.rst``, make signoff, recorded, FAIL on one M2.b marker
acs8 Z drt      ebfdb47   detailed route   -0.430     -0.43      +0.006  0         0     n/a             ``measurement.rst``
acs8 Z eco3     ebfdb47   ECO, route       +0.058     0.00       +0.053  0         0     n/a             ``measurement.rst``, clock report 0.340 ns at slow
acs8 Z so       43b3aec   sign-off         +0.057     0.00       +0.053  0         0     893,469         ``measurement.rst``, make signoff, recorded, SIGNOFF PASS
iqc Z trim      d794713   ECO, route       +0.131     0.00       +0.053  0         0     n/a             ``clock_trim.rst``, mended trim on build Z's route, correction offset 0.554 ns
acs8 Z trim     d794713   ECO, route       +0.043     0.00       +0.053  0         0     n/a             ``clock_trim.rst``, mended trim on build Z's route, clock report 0.263 ns
AA eco3         e8c7452   ECO, route       +0.157     0.00       +0.058  0         0     n/a             ``measurement.rst``, build Z's route, mended trim, clock report passes
AA signoff      e8c7452   sign-off         +0.157     0.00       +0.058  0         0     994,703         ``measurement.rst``, make signoff, recorded, SIGNOFF PASS
iqc AA eco3     e8c7452   ECO, route       +0.131     0.00       +0.053  0         0     n/a             ``measurement.rst``, correction offset 0.554 ns, one notch patched
iqc AA signoff  e8c7452   sign-off         +0.131     0.00       +0.053  0         0     1,069,456       ``measurement.rst``, make signoff, recorded, SIGNOFF PASS
acs8 AA eco3    e8c7452   ECO, route       +0.043     0.00       +0.053  0         0     n/a             ``measurement.rst``, clock report 0.263 ns, passes
acs8 AA so      e8c7452   sign-off         +0.046     0.00       +0.053  0         0     894,721         ``measurement.rst``, make signoff, recorded, SIGNOFF PASS
AB place        276a5b8   placement        -0.156     -3.48      n/a     n/a       n/a   n/a             ``record_reference.rst``, record reference mend, clean clone
AB grt          276a5b8   global route     -0.658     -15.1      +0.071  0         n/a   n/a             ``record_reference.rst``
AB drt          276a5b8   detailed route   -0.172     -2.37      +0.061  0         0     n/a             ``record_reference.rst``
AB eco3         276a5b8   ECO, route       +0.083     0.00       +0.038  0         0     n/a             ``record_reference.rst``, notch found no jog
AB signoff      94d7ec8   sign-off         +0.083     0.00       +0.043  0         0     1,010,690       ``record_reference.rst``, recorded, SIGNOFF PASS
iqc AB place    276a5b8   placement        -0.239     -7.55      n/a     n/a       n/a   n/a             ``record_reference.rst``
iqc AB grt      276a5b8   global route     -0.399     -23.7      +0.000  0         n/a   n/a             ``record_reference.rst``
iqc AB drt      276a5b8   detailed route   -0.058     -0.19      -0.010  0         4     n/a             ``record_reference.rst``, four clock-net shorts, gone after ECO 1
iqc AB eco3     276a5b8   ECO, route       +0.133     0.00       +0.058  0         0     n/a             ``record_reference.rst``, notch found no jog
iqc AB signoff  0038381   sign-off         +0.133     0.00       +0.058  0         0     1,091,146       ``record_reference.rst``, recorded, SIGNOFF PASS
acs8 AB place   276a5b8   placement        -0.166     -3.48      n/a     n/a       n/a   n/a             ``record_reference.rst``
acs8 AB grt     276a5b8   global route     -0.414     -24.5      n/a     16        n/a   n/a             ``record_reference.rst``, stopped on overflow
acs8 AB grt2    2d6999d   global route     -0.441     n/a        n/a     0         n/a   n/a             ``record_reference.rst``, new reserves, route stopped
==============  ========  ===============  =========  =========  ======  ========  ====  ==============  =========================================

n/a marks a figure that the stage does not give. From the clock tree on,
slack is with propagated clocks, hold is at the fast corner, and the
sign-off rows are sign-off's own figures on extracted parasitics.
