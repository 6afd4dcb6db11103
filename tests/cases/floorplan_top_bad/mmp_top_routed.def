VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mmp_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 421632 362880 ) ;
COMPONENTS 16 ;
    - g_bank\[0\].u_bank fakeregfile_64x64 + FIXED ( 184376 203616 ) FN ;
    - g_bank\[1\].u_bank fakeregfile_64x64 + FIXED ( 201376 203616 ) N ;
    - g_bank\[2\].u_bank fakeregfile_64x64 + FIXED ( 211896 203616 ) FN ;
    - g_bank\[3\].u_bank fakeregfile_64x64 + FIXED ( 228896 203616 ) N ;
    - g_bank\[4\].u_bank fakeregfile_64x64 + FIXED ( 184376 166992 ) FN ;
    - g_bank\[5\].u_bank fakeregfile_64x64 + FIXED ( 201376 166992 ) N ;
    - g_bank\[6\].u_bank fakeregfile_64x64 + FIXED ( 211896 166992 ) FN ;
    - g_bank\[7\].u_bank fakeregfile_64x64 + FIXED ( 228896 166992 ) N ;
    - g_memb\[0\].u_memb fakeram_256x128 + FIXED ( 188696 240240 ) FN ;
    - g_memb\[1\].u_memb fakeram_256x128 + FIXED ( 216216 240240 ) N ;
    - g_memb\[2\].u_memb fakeram_256x128 + FIXED ( 188696 74352 ) FN ;
    - g_memb\[3\].u_memb fakeram_256x128 + FIXED ( 216216 74352 ) N ;
    - u_shard0 mmp_shard + FIXED ( 4320 183600 ) N ;
    - u_shard1 mmp_shard + FIXED ( 4320 4320 ) N ;
    - u_shard2 mmp_shard + FIXED ( 242352 183600 ) N ;
    - u_shard3 mmp_shard + FIXED ( 242352 4320 ) FN ;
END COMPONENTS
PINS 7 ;
    - axi_awvalid + NET axi_awvalid + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 233004 42 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 210828 42 ) N ;
    - s0_fill_data[5] + NET s0_fill_data[5] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 253548 ) N ;
    - s1_purge_valid + NET s1_purge_valid + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 101148 ) N ;
    - s2_verdict_data[3] + NET s2_verdict_data[3] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 421590 277932 ) N ;
    - s3_fill_ready + NET s3_fill_ready + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 421590 73116 ) N ;
    - tdo + NET tdo + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 238188 42 ) N ;
END PINS
BLOCKAGES 8 ;
    - LAYER M1 RECT ( 190816 332880 ) ( 230816 362880 ) ;
    - LAYER M2 RECT ( 190816 332880 ) ( 230816 362880 ) ;
    - LAYER M3 RECT ( 190816 332880 ) ( 230816 362880 ) ;
    - LAYER M4 RECT ( 190816 332880 ) ( 230816 362880 ) ;
    - LAYER M5 RECT ( 190816 332880 ) ( 230816 362880 ) ;
    - LAYER M6 RECT ( 190816 332880 ) ( 230816 362880 ) ;
    - LAYER M7 RECT ( 190816 332880 ) ( 230816 362880 ) ;
    - PLACEMENT RECT ( 190816 332880 ) ( 230816 362880 ) ;
END BLOCKAGES
NETS 2 ;
    - keepout_crossing ( PIN tdo ) + USE SIGNAL
      + ROUTED M4 ( 180000 345000 ) ( 240000 * ) ;
    - above_m7 ( PIN axi_awvalid ) + USE SIGNAL
      + ROUTED M7 ( 100000 100000 ) ( * 120000 )
      NEW M7 ( 100000 120000 ) VIA78 ;
END NETS
END DESIGN
