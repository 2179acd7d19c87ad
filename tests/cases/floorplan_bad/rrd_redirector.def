# Written by make_def.py in this folder.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rrd_redirector ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 82944 43200 ) ;
COMPONENTS 15 ;
    - u_queue_0 fakeregfile_64x64 + FIXED ( 1080 1104 ) N ;
    - u_queue_1 fakeregfile_64x64 + FIXED ( 33112 1104 ) N ;
    - u_queue_2 fakeregfile_64x64 + FIXED ( 41472 1104 ) FN ;
    - u_queue_3 fakeregfile_64x64 + FIXED ( 73504 1104 ) N ;
    - chain_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 20000 35100 ) N ;
    - chain_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 22000 35100 ) N ;
    - chain_flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 24000 35100 ) N ;
    - chain_flop_3 SDFHx1_ASAP7_75t_R + PLACED ( 26000 35100 ) N ;
    - chain_flop_4 SDFHx1_ASAP7_75t_R + PLACED ( 28000 35100 ) N ;
    - chain_flop_5 SDFHx1_ASAP7_75t_R + PLACED ( 30000 35100 ) N ;
    - chain_flop_6 SDFHx1_ASAP7_75t_R + PLACED ( 32000 35100 ) N ;
    - chain_flop_7 SDFHx1_ASAP7_75t_R + PLACED ( 34000 35100 ) N ;
    - scan_invert_2 INVx1_ASAP7_75t_R + PLACED ( 20000 32400 ) N ;
    - scan_invert_3a INVx1_ASAP7_75t_R + PLACED ( 21000 32400 ) N ;
    - scan_invert_3b INVx1_ASAP7_75t_R + PLACED ( 22000 32400 ) N ;
END COMPONENTS
PINS 20 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 41472 43158 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 42000 43158 ) N ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 43000 43158 ) N ;
    - cmd_valid + NET cmd_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 44000 43158 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10000 43158 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10500 43158 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 11000 43158 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 11500 43158 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 12000 43158 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 12500 43158 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 13000 43158 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 13500 43158 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 60000 43158 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 60500 43158 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 61000 43158 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 61500 43158 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 62000 43158 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 62500 43158 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 63000 43158 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 63500 43158 ) N ;
END PINS
BLOCKAGES 4 ;
    - PLACEMENT + SOFT RECT ( 9980 1104 ) ( 13706 29104 ) ;
    - PLACEMENT + SOFT RECT ( 28846 1104 ) ( 32572 29104 ) ;
    - PLACEMENT + SOFT RECT ( 50372 1104 ) ( 54098 29104 ) ;
    - PLACEMENT + SOFT RECT ( 69238 1104 ) ( 72964 29104 ) ;
END BLOCKAGES
NETS 23 ;
    - clk ( PIN clk ) ( chain_flop_0 CLK ) ( chain_flop_1 CLK ) ( chain_flop_2 CLK ) ( chain_flop_3 CLK ) ( chain_flop_4 CLK ) ( chain_flop_5 CLK ) ( chain_flop_6 CLK ) ( chain_flop_7 CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( chain_flop_0 SE ) ( chain_flop_1 SE ) ( chain_flop_2 SE ) ( chain_flop_3 SE ) ( chain_flop_4 SE ) ( chain_flop_5 SE ) ( chain_flop_6 SE ) ( chain_flop_7 SE ) + USE SIGNAL ;
    - req_valid ( PIN req_valid ) ( chain_flop_0 D ) + USE SIGNAL ;
    - cmd_valid ( PIN cmd_valid ) ( chain_flop_1 D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_flop_0 SI ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain_flop_1 SI ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( chain_flop_4 SI ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( chain_flop_5 SI ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( chain_flop_6 SI ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( chain_flop_7 SI ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( scan_invert_2 A ) + USE SIGNAL ;
    - scan_in_2_inverted ( scan_invert_2 Y ) ( chain_flop_2 SI ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( scan_invert_3a A ) + USE SIGNAL ;
    - scan_in_3_inverted ( scan_invert_3a Y ) ( scan_invert_3b A ) + USE SIGNAL ;
    - scan_in_3_restored ( scan_invert_3b Y ) ( chain_flop_3 SI ) + USE SIGNAL ;
    - scan_out[0] ( chain_flop_0 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_out[1] ( chain_flop_1 QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_out[2] ( chain_flop_2 QN ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_out[3] ( chain_flop_3 QN ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_out[4] ( chain_flop_4 QN ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_out[5] ( chain_flop_5 QN ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_out[6] ( chain_flop_6 QN ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_out[7] ( chain_flop_7 QN ) ( PIN scan_out[7] ) + USE SIGNAL ;
END NETS
END DESIGN
