.. ----------------------------------------------------------------
.. runs.rst   Table of layout and synthesis runs
.. ----------------------------------------------------------------

====
Runs
====

Each row is one run of the flow at full size. WNS, TNS and hold are at the slow and fast corners on the stage's
wires (estimated before route, extracted after it, from run r07 at the maximum RC for setup and the minimum for
hold), overflow is global-route overflow in tracks, and DRC counts the router's violations. Each run that decided
something has a record of its own, named in the last column.

===  =======  =========  ========  ========  =========  ========  ===  ====================  ===============================
run  commit   stage      WNS (ns)  TNS (ns)  hold (ns)  overflow  DRC  area                  record
===  =======  =========  ========  ========  =========  ========  ===  ====================  ===============================
r01  226b67a  synthesis  -0.15     est.                                164,727 cells, M = 4  r01_trial_synthesis.rst
r01  226b67a  synthesis  +0.01     est.                                109,161 cells, M = 1  r01_trial_synthesis.rst
r02  d1c98ae  groute     -0.17     -4.67     +0.02      1              core 5.24 mm2         r02_first_layout.rst
r02  d1c98ae  route      -0.12               -0.53                0    core 5.24 mm2         r02_first_layout.rst
r03  51e5783  groute     0.00      0.00      +0.10      606            core 5.25 mm2         r03_regions_macro_clock.rst
r03  51e5783  route      +0.29               -0.61                0    core 5.25 mm2         r03_regions_macro_clock.rst
r04  e73625b  groute     +0.19     0.00      +0.10      1              core 5.25 mm2         r04_transport_and_estimates.rst
r04  e73625b  route      +0.23     0.00      +0.064               0    141,904 cells         r04_transport_and_estimates.rst
r04  e73625b  sign-off   +0.023    0.00      +0.011               0    110,876 cells synth.  r04_transport_and_estimates.rst
r05  46bcb13  sign-off   +0.023    0.00      +0.011               0    110,856 cells synth.  r05_signoff.rst
r06  f2541aa  sign-off   +0.023    0.00      +0.011               0    110,856 cells synth.  r06_signoff.rst
r07  0533183  sign-off   +0.112    0.00      +0.053               0    trial, slew limit     r07_closure.rst
r07  4c461c7  groute     +0.19     0.00      +0.10      0              core 5.25 mm2         r07_closure.rst
r07  4c461c7  route      +0.124    0.00      +0.052               0    after routed repair   r07_closure.rst
r07  4c461c7  sign-off   +0.117    0.00      +0.049               0    110,856 cells synth.  r07_closure.rst
r08  398c362  groute     0.00      0.00      +0.10      0              core 5.25 mm2         r08_local_straps.rst
r08  398c362  route      +0.044    0.00      +0.053     1         0    after routed repair   r08_local_straps.rst
r08  398c362  sign-off   +0.058    0.00      +0.048               0    timing, layout only   r08_local_straps.rst
r09  4fd93df  groute     0.00      0.00      +0.10      0              core 5.25 mm2         r09_clock_spread.rst
r09  4fd93df  route      +0.106    0.00      +0.060     0         0    after routed repair   r09_clock_spread.rst
r09  4fd93df  sign-off   +0.114    0.00      +0.053               0    timing, layout only   r09_clock_spread.rst
r10  72a0722  sign-off   +0.114    0.00      +0.053               0    110,856 cells synth.  r10_release.rst
r10  a5f28b9  release    +0.114    0.00      +0.053               0    release 1.0           r10_release.rst
r11  70cd524  ECO route  +0.103    0.00      +0.060     0         0    flow, after 2 rounds  r11_eco.rst
r11  70cd524  sign-off   +0.113    0.00      +0.053               0    110,683 cells synth.  r11_eco.rst
r12  d0bd32b  groute     0.00      0.00      +0.10      0              core 5.25 mm2         r12_clock_tree.rst
r12  d0bd32b  route      +0.154    0.00      +0.075     0         0    release 1.2, C2       r12_clock_tree.rst
r12  d0bd32b  route      -0.416    -3.87     +0.070     1         0    trial C3, straps      r12_clock_tree.rst
r12  d0bd32b  route      -0.104    -0.39     +0.076     0         0    trial C4, recovery    r12_clock_tree.rst
r12  f2bb062  route      +0.107    0.00      +0.072     0         0    trial C9              r12_clock_tree.rst
r12  f2bb062  sign-off   +0.149    0.00      +0.070               0    110,683 cells synth.  r12_clock_tree.rst
r12  f2bb062  release    +0.149    0.00      +0.070               0    release 1.2           r12_clock_tree.rst
r12  43b6045  route      +0.103    0.00      +0.061     3         0    trial C10             r12_clock_tree.rst
r12  43b6045  route      +0.103    0.00      +0.069     0         0    trial C13, Metal2     r12_clock_tree.rst
r12  43b6045  route      +0.104    0.00      +0.069     0         0    trial C14, leaves     r12_clock_tree.rst
r12  43b6045  route      +0.117    0.00      +0.070     1         0    trial C15, stand-in   r12_clock_tree.rst
r12  3736e2d  route      +0.104    0.00      +0.069     0         0    release 1.2, C14      r12_clock_tree.rst
r13  389f288  route      +0.102    0.00      +0.073     3         0    D1, first RTL draft   r13_inuse_measure.rst
r13  389f288  route      -0.109    -0.40     +0.065     2         0    D2, amended RTL       r13_inuse_measure.rst
r13  389f288  route      +0.101    0.00      +0.065     0         0    D3, third repair      r13_inuse_measure.rst
r13  ea14631  route      +0.105    0.00      +0.072     0         0    release 1.3, D4       r13_inuse_measure.rst
r13  a799079  route      -3.038    not kept  +0.069     208       0    D5, spine 200 um      r13_inuse_measure.rst
r14  99c181c  route      +0.043    0.00      +0.050     4         0    E1, bus in the grid   r14_topmetal2_space.rst
r14  b172a22  route      +0.105    0.00      +0.072     0         0    release 1.3, E2       r14_topmetal2_space.rst
===  =======  =========  ========  ========  =========  ========  ===  ====================  ===============================
