VERSION 5.8 ;
DESIGN ixf_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2450000 2040000 ) ;
COMPONENTS 6 ;
    - u_sensor thermal_sensor + FIXED ( 1532720 769760 ) N ;
    - u_tile0 ixf_tile + FIXED ( 90620 1430720 ) N ;
    - u_tile1 ixf_tile + FIXED ( 667920 1430720 ) N ;
    - u_tile2 ixf_tile + FIXED ( 1245220 1430720 ) N ;
    - u_tile3 ixf_tile + FIXED ( 1822520 1430720 ) N ;
    - u_spine_buffer sky130_fd_sc_hd__buf_4 + PLACED ( 1000000 1000000 ) N ;
END COMPONENTS
END DESIGN
