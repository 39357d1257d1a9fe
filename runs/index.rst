Runs
====

One row for each run that decided something. WNS, TNS and hold are at the
slow corner (SS) for setup and at SS and FF for hold, with 5% OCV, 10% on the
fakeram macros and 30 ps of setup uncertainty. A dash means the stage had not
run that figure. Commits name the repository state the run was made from.

================  =======  ========  ==============  =========  =============  ======  ========  =====  ===============  ======================
Run               Level    Commit    Stage reached   WNS (ps)   TNS (ns)       Hold    Overflow  DRC    Area             Record
================  =======  ========  ==============  =========  =============  ======  ========  =====  ===============  ======================
way-count         bank     e400650   synthesis       --         --             --      --        --     23,089 cells     bank_way_count       
bank-place-4w     bank     51f38f8   placement       +57.6      0              --      --        --     18,585 cells     bank_place_trial       
top-groute-1      top      ca6c466   global route    -659       -1,585         --      0         --     50,855 cells     top_place_trial       
bank-route-1      bank     e400650   GDS, sign-off   -9.5       -0.028         -6.8    0         0      28,101 cells     bank_route_1       
top-place-2r1     top      1c997da   placement       -99.7      --             --      --        --     --               top_place_2
top-place-2r2     top      12f18fc   placement       -108.9     --             --      --        --     --               top_place_2
top-place-2r3     top      575d8fd   placement       -67.3      -0.578         --      --        --     --               top_place_2
top-place-2r4     top      575d8fd   placement       -39.0      -0.323         --      --        --     51,707 cells     top_place_2
bank-route-2      bank     363e271   GDS, sign-off   -3.9       -0.006         -2.1    0         0      27,541 cells     bank_route_2
top-place-2       top      363e271   placement       -57.3      -0.619         --      --        --     51,839 cells     top_place_2
bank-route-3      bank     49d8ea6+  GDS, sign-off   +21.9      0              -5.0    0         0      26,938 cells     bank_route_3
top-place-3       top      c029d0d   placement       +4.2       0              --      --        --     51,941 cells     top_place_3
top-route-1       top      c029d0d+  detailed route  +7.8       0              -3.7    0         0      58,623 cells     top_route_1
bank-eco-1        bank     3d7530c   ECO             +22.1      0              +5.0    0         0      +227 cells       bank_route_3
bank-route-4      bank     11b32d8+  GDS, sign-off   +21.1      0              +5.0    0         0      27,165 cells     bank_route_4
top-eco-trial     top      d6ac1ae+  ECO             -35.9      -0.246         -31.8   --        0      +427 cells       top_route_2
top-eco-1         top      d6ac1ae+  final           +6.5       0              -10.1   0         0      62,859 cells     top_route_2
top-route-2       top      e6b19e4   GDS, sign-off   +3.0       0              -3.4    0         0      62,858 cells     top_route_2
top-route-3       top      96f4e52   GDS, sign-off   -1.5       -0.0015        +5.8    0         0      57,090 cells     top_route_3
views-flat        both     cf7047e+  flat timing     -13.3      -0.018         -3.4    --        --     --               views_flat
clean-1           both     b886481   GDS, sign-off   -3.7       -0.023         +5.0    0         0      57,232 cells     clean_run_1
eco-touched       top      b886481+  mend            +7.8       0              +9.5    --        0      +686 cells       clean_run_2
clean-2           both     cb9eba6   GDS, sign-off   -3.8       -0.004         +4.9    0         2      57,241 cells     clean_run_2
clean-3-bank      bank     2fba097   GDS, sign-off   +10.6      0              +5.0    0         0      27,261 cells     clean_run_3
clean-3-top       top      2fba097   ECO, stopped    +3.6       0              -0.1    0         --     56,711 cells     clean_run_3
clean-3-top-b     top      b2a7463   GDS, sign-off   +16.3      0              +8.6    0         0      57,187 cells     clean_run_3
clean-3-top-c     top      fdf655a   GDS, sign-off   +16.3      0              +8.5    0         0      57,189 cells     clean_run_3
clean-3-top-d     top      d15217b   GDS, sign-off   +16.3      0              +8.5    0         0      57,191 cells     clean_run_3
clean-4-bank      bank     d15217b   GDS, sign-off   +10.5      0              +5.0    0         0      27,274 cells     clean_run_4
clean-4-top       top      2c7e012   GDS, sign-off   +21.1      0              +9.2    0         0      57,198 cells     clean_run_4
clean-5-bank      bank     95b2419   GDS, sign-off   +10.5      0              +5.0    0         0      27,274 cells     clean_run_5
clean-5-top       top      a50b514   GDS, sign-off   +20.0      0              +8.0    0         0      56,951 cells     clean_run_5
================  =======  ========  ==============  =========  =============  ======  ========  =====  ===============  ======================

Each record is the file of its name in this folder.
