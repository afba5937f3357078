Runs
====

Each row is a run that decided something, with its record. Setup slack is at
SS and hold at FF, in ``func`` mode, unless the record says otherwise. Overflow and DRC are
blank for runs that stopped before routing.

================================ ========== ========= ======== ====== ======== ========= ===== ========== ======================
run                              commit     stage     WNS (ps) TNS    hold     overflow  DRC   area um2   record
================================ ========== ========= ======== ====== ======== ========= ===== ========== ======================
lane alone, plan loop            none       synthesis 79.5     0                               693        ``lane_loop.rst``
lane alone, bits register        7529d05    synthesis 139.0    0                               776        ``lane_loop.rst``
whole block, LANES = 4           7529d05    synthesis 1        0                               7,045      ``trial_synthesis.rst``
whole block, LANES = 3           7529d05    synthesis                                          5,590      ``trial_synthesis.rst``
first placement, S = 178.2 um    4ec3471    placement 39.2     0      -6.2                     8,487      ``first_placement.rst``
route, S = 178.2 um              579897f    route     35.3     0      7.2      4         0     9,234      ``first_route.rst``
full sign-off, S = 178.2 um      25645df    sign-off  40.7     0      7.3      4         0     9,122      ``first_signoff.rst``
route, S = 191.16 um             6541b43    route     49.3     0      8.5      20        0     9,185      ``rtl_freeze.rst``
full sign-off, S = 191.16 um     6541b43    sign-off  56.9     0      7.9      20        0     9,044      ``signoff_pass.rst``
ECO RTL, directed simulation     d931949    RTL                                                           ``eco_rtl.rst``
ECO layout, stand-in patch       a3a78ab    ECO route 29.9     0      5.2                0     9,010      ``eco.rst``
route, face bands                66d9675    route     29.9     0      8.0      0         0     9,149      ``route_overflow.rst``
sign-off, face bands, no record  66d9675    sign-off  37.8     0      7.0      0         0     9,008      ``release_signoff.rst``
ECO layout, 2,048 vectors        6ce0e0c    ECO       14.2     0      7.0                0     9,008      ``eco.rst``
final make signoff, base         6ce0e0c    sign-off  37.8     0      7.0      0         0     9,008      ``release_signoff.rst``
final make signoff, ECO          6ce0e0c    sign-off  14.2     0      7.0                0     9,008      ``release_signoff.rst``
ECO layout, 16,384 vectors       8e15429    ECO       -2.4     -14.8  8.0                0                ``eco.rst``
ECO layout, exact comparison     2cad6f6    ECO       3.1      0      8.0                0                ``eco.rst``
sign-off of that ECO, no record  2cad6f6    sign-off  19.4     0      7.0                0     9,014      ``eco.rst``
final make signoff, base         7188066    sign-off  37.8     0      7.0      0         0     9,008      ``release_signoff.rst``
final make signoff, ECO          7188066    sign-off  19.5     0      7.0                0     9,014      ``release_signoff.rst``
SRAM margin, timing of 7188066   7188066    timing    -11.6    -22.5                                          ``macro_derate.rst``
A: SRAM margin                   4922438    route     33.8     0      2.6      7         0     9,168      ``macro_derate.rst``
B: A, ST1 face bands             7656d0e    route     26.6     0      6.3      4         0     9,191      ``macro_derate.rst``
C: B, M6 over tables at 0.10     none       route     26.4     0      6.9      197       0                ``macro_derate.rst``
D: B, row gaps at 50%            none       route     21.4     0      9.2      2         0     9,183      ``macro_derate.rst``
E: B, row gaps empty             7656d0e    route     49.8     0      5.7      0         0     9,225      ``macro_derate.rst``
ECO layout on the new base       2028f0f    ECO       0.1      0      5.6                0     9,230      ``eco.rst``
seed-0 ECO sign-off, no record   65589da    sign-off  19.4     0      7.0                0     9,014      ``eco.rst``
final make signoff, base         2028f0f    sign-off  68.3     0      3.2      0         0     9,084      ``final_signoff.rst``
final make signoff, ECO          2028f0f    sign-off  11.6     0      3.2                0     9,089      ``final_signoff.rst``
make signoff, clone of 7543fd1   7543fd1    sign-off  68.3     0      3.2      0         0     9,084      ``final_signoff.rst``
timing tables of the 1.0 layouts 2028f0f    timing    0.1      0      5.7                                 ``sram_hold.rst``
SRAM hold derate 1.14, base      d5b439e    route     45.2     0      7.4      0         0     9,240      ``sram_hold.rst``
sign-off slack of that base      d5b439e    sign-off  64.1     0      8.7                                 ``sram_hold.rst``
ECO, isolation buffers           8dd1ef7    ECO       44.5     0      7.4                0                ``eco_loop.rst``
make signoff, base               21c9886    sign-off  64.1     0      8.7      0         0     9,099      ``release_1_1.rst``
make signoff, ECO                21c9886    sign-off  63.4     0      8.4                0     9,105      ``release_1_1.rst``
ECO, wide gates                  16ca30e    ECO       1.5      0      7.3                0                ``eco_loop.rst``
ECO, chain cut, no repair margin none       ECO       20.1     0      7.4                0                ``eco_loop.rst``
ECO, 30 ps repair margin         a1e0bc1    ECO       45.7     0      7.3                0                ``eco_loop.rst``
release 1.1 make signoff, base   a1e0bc1    sign-off  64.1     0      8.7      0         0     9,099      ``release_1_1.rst``
release 1.1 make signoff, ECO    a1e0bc1    sign-off  63.2     0      8.4                0     9,101      ``release_1_1.rst``
1.1 ECO layout timed at 900 MHz  a1e0bc1    timing    -93.3                                               ``speed_grade.rst``
speed grade, flow                4d0564e    route     27.3     0      6.8      2         0     9,249      ``speed_grade.rst``
speed grade, sign-off            4d0564e    sign-off  44.6     0      7.4      2         0     9,108      ``speed_grade.rst``
release 1.2 make signoff, base   b983e76    sign-off  64.1     0      8.7      0         0     9,099      ``release_1_2.rst``
release 1.2 make signoff, ECO    b983e76    sign-off  63.2     0      8.4                0     9,101      ``release_1_2.rst``
release 1.2 make signoff, 900    b983e76    sign-off  44.6     0      7.4      2         0     9,108      ``release_1_2.rst``
spare pool, base, flow           0992156    route     21.3     0      3.3      0         0     9,301      ``spare_pool.rst``
spare pool, ECO, flow            0992156    ECO       19.7     0      6.6                0     9,304      ``spare_pool.rst``
release 1.3 make signoff, base   0992156    sign-off  43.4     0      6.7      0         0     9,160      ``release_1_3.rst``
release 1.3 make signoff, ECO    0992156    sign-off  48.0     0      6.9                0     9,163      ``release_1_3.rst``
release 1.3 make signoff, 900    0992156    sign-off  44.6     0      7.4      2         0     9,108      ``release_1_3.rst``
metal stage, first route         c6805d1    metal                                        3                ``metal_revision.rst``
metal stage, spare avoided       c6805d1    metal     22.1     0      8.0                0     9,304      ``metal_revision.rst``
sign-off of that layout          c6805d1    sign-off                                                      ``metal_revision.rst``
metal stage, spare buffers       0ce1474    metal     22.9     0      7.4                0     9,304      ``metal_revision.rst``
sign-off of that layout          0ce1474    sign-off  44.1     0      7.9                0     9,163      ``metal_revision.rst``
release 1.4 attempt, killed      5971766    sign-off                                                      ``release_1_4.rst``
release 1.4 make signoff, base   5c354fd    sign-off  43.4     0      6.7      0         0     9,160      ``release_1_4.rst``
release 1.4 make signoff, ECO    5c354fd    sign-off  48.0     0      6.9                0     9,163      ``release_1_4.rst``
release 1.4, 900, run again      5c354fd    sign-off  44.6     0      7.4      2         0     9,108      ``release_1_4.rst``
release 1.4 make signoff, metal  5c354fd    sign-off  44.1     0      7.9                0     9,163      ``release_1_4.rst``
clock arrivals, ECO and metal    6dd7b8f    timing                                                        ``clock_coupling.rst``
dcmp_l3 synthesis, LANES = 3     336c47d    synthesis                                          5,808      ``trial_synthesis.rst``
dcmp_l3 first placement          336c47d    placement 62.3     0      21.8                     6,586      ``three_lane.rst``
dcmp_l3 first pass, route        336c47d    route     31.3     0      5.5      0         0     7,389      ``three_lane.rst``
dcmp_l3 first sign-off           336c47d    sign-off  40.7     0      5.7      0         0     7,285      ``three_lane.rst``
dcmp_l3, clock rule on all nets  d90d528    sign-off  41.0     0      5.6      1         0     7,389      ``three_lane.rst``
team's proof of dcmp_l3, 4 tries 336c47d    equiv                                                         ``three_lane.rst``
make signoff, base               d90d528    sign-off  43.4     0      6.7      0         0     9,160      ``three_lane.rst``
make signoff, ECO                d90d528    sign-off  48.0     0      6.9                0     9,163      ``three_lane.rst``
make signoff, 900                d90d528    sign-off  44.6     0      7.4      2         0     9,108      ``three_lane.rst``
make signoff, metal              d90d528    sign-off  44.1     0      7.9                0     9,163      ``three_lane.rst``
make signoff, dcmp_l3            d90d528    sign-off  41.0     0      5.6      1         0     7,285      ``three_lane.rst``
team's proof of dcmp_l3, x free  4ab7b25    equiv                                                         ``release_1_5.rst``
dcmp_l3, spare cluster moved     none       route                                                         ``release_1_5.rst``
dcmp_l3, spare padding           a045974    sign-off  53.3     0      4.9      1         0     7,272      ``release_1_5.rst``
release 1.5 make signoff, base   f98b3fb    sign-off  43.4     0      6.7      0         0     9,160      ``release_1_5.rst``
release 1.5 make signoff, ECO    f98b3fb    sign-off  48.0     0      6.9                0     9,163      ``release_1_5.rst``
release 1.5 make signoff, 900    f98b3fb    sign-off  44.7     0      7.4      2         0     9,108      ``release_1_5.rst``
release 1.5 make signoff, metal  f98b3fb    sign-off  44.1     0      7.8                0     9,163      ``release_1_5.rst``
release 1.5 make signoff, l3     f98b3fb    sign-off  53.3     0      4.9      1         0     7,272      ``release_1_5.rst``
repaired RTL, base, first flow   0694e47    timing    60.1     0      6.9                                 ``release_1_6.rst``
repaired RTL, ECO, first flow    0694e47    timing    55.6     0      6.8                                 ``release_1_6.rst``
test controls free, base         7c4d5f5    timing    35.9     0      4.4                                 ``release_1_6.rst``
test controls free, dcmp_l3      none       timing    59.5     0      9.3                                 ``release_1_6.rst``
second repair passes, dcmp_l3    7c4d5f5    timing    61.1     0      9.8                                 ``release_1_6.rst``
release flow, 900                7c4d5f5    timing    29.1     0      7.6                                 ``release_1_6.rst``
release flow, ECO                d63a663    timing    34.8     0      5.1                                 ``release_1_6.rst``
release flow, metal              d63a663    timing    34.9     0      4.1                                 ``release_1_6.rst``
release 1.6 make signoff, base   63b36be    sign-off  35.9     0      4.4      0         0     9,170      ``release_1_6.rst``
release 1.6 make signoff, ECO    63b36be    sign-off  34.8     0      5.1                0     9,177      ``release_1_6.rst``
release 1.6 make signoff, 900    63b36be    sign-off  29.1     0      7.6      0         0     9,121      ``release_1_6.rst``
release 1.6 make signoff, metal  63b36be    sign-off  34.9     0      4.1                0     9,177      ``release_1_6.rst``
release 1.6 make signoff, l3     63b36be    sign-off  61.1     0      9.8      3         0     7,316      ``release_1_6.rst``
second release 1.6 make signoff  06eb72a    sign-off  35.9     0      4.4      0         0     9,170      ``release_1_6.rst``
================================ ========== ========= ======== ====== ======== ========= ===== ========== ======================
