VERSION 5.8 ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 5 ;
    - u_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_first INVx1_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - u_second INVx1_ASAP7_75t_SL + PLACED ( 2376 1080 ) N ;
    - u_buffer BUFx2_ASAP7_75t_R + PLACED ( 2592 1080 ) N ;
    - u_tap TAPCELL_ASAP7_75t_R + PLACED ( 0 1080 ) N ;
END COMPONENTS
END DESIGN
