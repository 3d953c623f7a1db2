VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fwd_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10800 ) ;
COMPONENTS 9 ;
    - u_regs.ctrl\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_regs.ctrl\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2700 1080 ) N ;
    - _001_ OAI22x1_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
    - _002_ OAI22x1_ASAP7_75t_R + PLACED ( 1836 1350 ) FS ;
    - _003_ INVx1_ASAP7_75t_R + PLACED ( 2592 1350 ) FS ;
    - _004_ INVx1_ASAP7_75t_R + PLACED ( 2916 1350 ) FS ;
    - block_pin_delay1 HB4xp67_ASAP7_75t_R + PLACED ( 3240 1350 ) FS ;
    - block_pin_delay2 HB4xp67_ASAP7_75t_R + PLACED ( 3780 1350 ) FS ;
    - rebuffer3 HB2xp67_ASAP7_75t_R + PLACED ( 4320 1350 ) FS ;
END COMPONENTS
END DESIGN
