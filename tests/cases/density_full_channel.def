VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fld_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 185868 154440 ) ;
ROW ROW_1_1 asap7sc7p5t 2160 2430 FS DO 2669 BY 1 STEP 54 0 ;
ROW ROW_1_2 asap7sc7p5t 158706 2430 FS DO 270 BY 1 STEP 54 0 ;
ROW ROW_104_2 asap7sc7p5t 37368 30240 N DO 502 BY 1 STEP 54 0 ;
ROW ROW_104_4 asap7sc7p5t 102168 30240 N DO 502 BY 1 STEP 54 0 ;
ROW ROW_279_1 asap7sc7p5t 2160 77490 FS DO 266 BY 1 STEP 54 0 ;
ROW ROW_279_2 asap7sc7p5t 28944 77490 FS DO 266 BY 1 STEP 54 0 ;
ROW ROW_279_3 asap7sc7p5t 55728 77490 FS DO 2177 BY 1 STEP 54 0 ;
ROW ROW_400_4 asap7sc7p5t 102168 110160 N DO 502 BY 1 STEP 54 0 ;
ROW ROW_400_6 asap7sc7p5t 158706 110160 N DO 463 BY 1 STEP 54 0 ;
ROW ROW_548_1 asap7sc7p5t 2160 150120 N DO 2669 BY 1 STEP 54 0 ;
ROW ROW_548_2 asap7sc7p5t 158706 150120 N DO 463 BY 1 STEP 54 0 ;
COMPONENTS 43 ;
    - gen_bank\[0\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 18630 99360 ) FN + HALO 2000 2000 2000 2000 ;
    - gen_bank\[1\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 66528 99360 ) N + HALO 2000 2000 2000 2000 ;
    - gen_bank\[2\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 83430 99360 ) FN + HALO 2000 2000 2000 2000 ;
    - gen_bank\[3\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 131328 99360 ) N + HALO 2000 2000 2000 2000 ;
    - gen_bank\[4\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 18630 14040 ) S + HALO 2000 2000 2000 2000 ;
    - gen_bank\[5\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 66528 14040 ) FS + HALO 2000 2000 2000 2000 ;
    - gen_bank\[6\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 83430 14040 ) S + HALO 2000 2000 2000 2000 ;
    - gen_bank\[7\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 131328 14040 ) FS + HALO 2000 2000 2000 2000 ;
    - u_dat_queue.gen_sram\[0\].u_sram.u_macro fakeregfile_128x64 + FIXED ( 175338 73440 ) N + HALO 2000 2000 2000 2000 ;
    - u_dat_queue.gen_sram\[1\].u_sram.u_macro fakeregfile_128x64 + FIXED ( 175338 38880 ) N + HALO 2000 2000 2000 2000 ;
    - u_dat_queue.gen_sram\[2\].u_sram.u_macro fakeregfile_128x64 + FIXED ( 175338 4320 ) N + HALO 2000 2000 2000 2000 ;
    - u_home_queue.gen_sram\[0\].u_sram.u_macro fakeregfile_128x64 + FIXED ( 148338 116640 ) FN + HALO 2000 2000 2000 2000 ;
    - u_home_queue.gen_sram\[1\].u_sram.u_macro fakeregfile_128x64 + FIXED ( 148338 82080 ) FN + HALO 2000 2000 2000 2000 ;
    - u_rsp_queue.gen_sram\[0\].u_sram.u_macro fakeregfile_128x64 + FIXED ( 18576 60480 ) N + HALO 2000 2000 2000 2000 ;
    - u_rsp_queue.gen_sram\[1\].u_sram.u_macro fakeregfile_128x64 + FIXED ( 45360 60480 ) N + HALO 2000 2000 2000 2000 ;
    - u_snp_queue.gen_sram\[0\].u_sram.u_macro fakeregfile_128x64 + FIXED ( 148338 38880 ) FN + HALO 2000 2000 2000 2000 ;
    - u_snp_queue.gen_sram\[1\].u_sram.u_macro fakeregfile_128x64 + FIXED ( 148338 4320 ) FN + HALO 2000 2000 2000 2000 ;
    - gen_bank\[0\].u_bank.r_addr\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 40014 110160 ) N ;
    - gen_bank\[0\].u_bank.r_addr\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 41364 110160 ) N ;
    - gen_bank\[1\].u_bank.r_addr\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 60210 110430 ) FS ;
    - u_merge.sent\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 70200 77490 ) FS ;
    - u_merge.sent\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 71550 77490 ) FS ;
    - u_home_queue.head\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 162000 110160 ) N ;
    - gen_bank\[4\].u_bank.r_tag\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 37368 30240 ) N ;
    - gen_bank\[4\].u_bank.r_tag\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 38448 30240 ) N ;
    - gen_bank\[4\].u_bank.r_tag\[2\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 39528 30240 ) N ;
    - gen_bank\[4\].u_bank.r_tag\[3\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 40608 30240 ) N ;
    - gen_bank\[4\].u_bank.r_tag\[4\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 41688 30240 ) N ;
    - gen_bank\[4\].u_bank.r_tag\[5\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 42768 30240 ) N ;
    - gen_bank\[4\].u_bank.r_tag\[6\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 43848 30240 ) N ;
    - gen_bank\[4\].u_bank.r_tag\[7\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 44928 30240 ) N ;
    - gen_bank\[4\].u_bank.r_tag\[8\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 46008 30240 ) N ;
    - gen_bank\[4\].u_bank.r_tag\[9\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 47088 30240 ) N ;
    - gen_bank\[4\].u_bank.r_tag\[10\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 48168 30240 ) N ;
    - gen_bank\[4\].u_bank.r_tag\[11\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 49248 30240 ) N ;
    - gen_bank\[4\].u_bank.r_tag\[12\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 50328 30240 ) N ;
    - gen_bank\[4\].u_bank.r_tag\[13\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 51408 30240 ) N ;
    - gen_bank\[4\].u_bank.r_tag\[14\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 52488 30240 ) N ;
    - gen_bank\[4\].u_bank.r_tag\[15\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 53568 30240 ) N ;
    - gen_bank\[4\].u_bank.r_tag\[16\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 54648 30240 ) N ;
    - gen_bank\[4\].u_bank.r_tag\[17\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 55728 30240 ) N ;
    - gen_bank\[4\].u_bank.r_tag\[18\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 56808 30240 ) N ;
    - gen_bank\[4\].u_bank.r_tag\[19\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 57888 30240 ) N ;
END COMPONENTS
END DESIGN
