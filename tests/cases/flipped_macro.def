# u_runs_a1 turned so that its pins face north, away from the logic; the check reads only the orientation
COMPONENTS 1 ;
    - u_run_list.u_runs_a1.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 0 0 ) FS ;
END COMPONENTS
