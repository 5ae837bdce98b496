# ----------------------------------------------------------------
# load_thin_spares.def
# Load unit whose one spare group is 1.3% of its cells
# ----------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN flb_load ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 42300 4320 ) ;
ROW row_0 asap7sc7p5t 540 540 N DO 760 BY 1 STEP 54 0 ;
ROW row_1 asap7sc7p5t 540 810 FS DO 760 BY 1 STEP 54 0 ;
ROW row_2 asap7sc7p5t 540 1080 N DO 760 BY 1 STEP 54 0 ;
ROW row_3 asap7sc7p5t 540 1350 FS DO 760 BY 1 STEP 54 0 ;
ROW row_4 asap7sc7p5t 540 1620 N DO 760 BY 1 STEP 54 0 ;
ROW row_5 asap7sc7p5t 540 1890 FS DO 760 BY 1 STEP 54 0 ;
ROW row_6 asap7sc7p5t 540 2160 N DO 760 BY 1 STEP 54 0 ;
ROW row_7 asap7sc7p5t 540 2430 FS DO 760 BY 1 STEP 54 0 ;
ROW row_8 asap7sc7p5t 540 2700 N DO 760 BY 1 STEP 54 0 ;
ROW row_9 asap7sc7p5t 540 2970 FS DO 760 BY 1 STEP 54 0 ;
ROW row_10 asap7sc7p5t 540 3240 N DO 760 BY 1 STEP 54 0 ;
ROW row_11 asap7sc7p5t 540 3510 FS DO 760 BY 1 STEP 54 0 ;
COMPONENTS 253 ;
- spare_g0_nand0 NAND2xp33_ASAP7_75t_R + PLACED ( 16200 540 ) N ;
- spare_g0_nand1 NAND2xp33_ASAP7_75t_R + PLACED ( 16416 540 ) N ;
- spare_g0_nor0 NOR2xp33_ASAP7_75t_R + PLACED ( 16632 540 ) N ;
- spare_g0_nor1 NOR2xp33_ASAP7_75t_R + PLACED ( 16848 540 ) N ;
- spare_g0_inv0 INVx1_ASAP7_75t_R + PLACED ( 17064 540 ) N ;
- spare_g0_inv1 INVx1_ASAP7_75t_R + PLACED ( 17226 540 ) N ;
- spare_g0_inv2 INVx1_ASAP7_75t_R + PLACED ( 17388 540 ) N ;
- spare_g0_ao0 AO22x1_ASAP7_75t_R + PLACED ( 17550 540 ) N ;
- spare_g0_ao1 AO22x1_ASAP7_75t_R + PLACED ( 18036 540 ) N ;
- spare_g0_tieh0 TIEHIx1_ASAP7_75t_R + PLACED ( 18522 540 ) N ;
- spare_g0_tiel0 TIELOx1_ASAP7_75t_R + PLACED ( 18684 540 ) N ;
- spare_g0_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 18846 540 ) N ;
- spare_g0_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 20196 540 ) N ;
- u_bulk0 SDFHx4_ASAP7_75t_R + PLACED ( 540 810 ) FS ;
- u_bulk1 SDFHx4_ASAP7_75t_R + PLACED ( 2214 810 ) FS ;
- u_bulk2 SDFHx4_ASAP7_75t_R + PLACED ( 3888 810 ) FS ;
- u_bulk3 SDFHx4_ASAP7_75t_R + PLACED ( 5562 810 ) FS ;
- u_bulk4 SDFHx4_ASAP7_75t_R + PLACED ( 7236 810 ) FS ;
- u_bulk5 SDFHx4_ASAP7_75t_R + PLACED ( 8910 810 ) FS ;
- u_bulk6 SDFHx4_ASAP7_75t_R + PLACED ( 10584 810 ) FS ;
- u_bulk7 SDFHx4_ASAP7_75t_R + PLACED ( 12258 810 ) FS ;
- u_bulk8 SDFHx4_ASAP7_75t_R + PLACED ( 13932 810 ) FS ;
- u_bulk9 SDFHx4_ASAP7_75t_R + PLACED ( 15606 810 ) FS ;
- u_bulk10 SDFHx4_ASAP7_75t_R + PLACED ( 17280 810 ) FS ;
- u_bulk11 SDFHx4_ASAP7_75t_R + PLACED ( 18954 810 ) FS ;
- u_bulk12 SDFHx4_ASAP7_75t_R + PLACED ( 20628 810 ) FS ;
- u_bulk13 SDFHx4_ASAP7_75t_R + PLACED ( 22302 810 ) FS ;
- u_bulk14 SDFHx4_ASAP7_75t_R + PLACED ( 23976 810 ) FS ;
- u_bulk15 SDFHx4_ASAP7_75t_R + PLACED ( 25650 810 ) FS ;
- u_bulk16 SDFHx4_ASAP7_75t_R + PLACED ( 27324 810 ) FS ;
- u_bulk17 SDFHx4_ASAP7_75t_R + PLACED ( 28998 810 ) FS ;
- u_bulk18 SDFHx4_ASAP7_75t_R + PLACED ( 30672 810 ) FS ;
- u_bulk19 SDFHx4_ASAP7_75t_R + PLACED ( 32346 810 ) FS ;
- u_bulk20 SDFHx4_ASAP7_75t_R + PLACED ( 34020 810 ) FS ;
- u_bulk21 SDFHx4_ASAP7_75t_R + PLACED ( 35694 810 ) FS ;
- u_bulk22 SDFHx4_ASAP7_75t_R + PLACED ( 37368 810 ) FS ;
- u_bulk23 SDFHx4_ASAP7_75t_R + PLACED ( 39042 810 ) FS ;
- u_bulk24 SDFHx4_ASAP7_75t_R + PLACED ( 540 1080 ) N ;
- u_bulk25 SDFHx4_ASAP7_75t_R + PLACED ( 2214 1080 ) N ;
- u_bulk26 SDFHx4_ASAP7_75t_R + PLACED ( 3888 1080 ) N ;
- u_bulk27 SDFHx4_ASAP7_75t_R + PLACED ( 5562 1080 ) N ;
- u_bulk28 SDFHx4_ASAP7_75t_R + PLACED ( 7236 1080 ) N ;
- u_bulk29 SDFHx4_ASAP7_75t_R + PLACED ( 8910 1080 ) N ;
- u_bulk30 SDFHx4_ASAP7_75t_R + PLACED ( 10584 1080 ) N ;
- u_bulk31 SDFHx4_ASAP7_75t_R + PLACED ( 12258 1080 ) N ;
- u_bulk32 SDFHx4_ASAP7_75t_R + PLACED ( 13932 1080 ) N ;
- u_bulk33 SDFHx4_ASAP7_75t_R + PLACED ( 15606 1080 ) N ;
- u_bulk34 SDFHx4_ASAP7_75t_R + PLACED ( 17280 1080 ) N ;
- u_bulk35 SDFHx4_ASAP7_75t_R + PLACED ( 18954 1080 ) N ;
- u_bulk36 SDFHx4_ASAP7_75t_R + PLACED ( 20628 1080 ) N ;
- u_bulk37 SDFHx4_ASAP7_75t_R + PLACED ( 22302 1080 ) N ;
- u_bulk38 SDFHx4_ASAP7_75t_R + PLACED ( 23976 1080 ) N ;
- u_bulk39 SDFHx4_ASAP7_75t_R + PLACED ( 25650 1080 ) N ;
- u_bulk40 SDFHx4_ASAP7_75t_R + PLACED ( 27324 1080 ) N ;
- u_bulk41 SDFHx4_ASAP7_75t_R + PLACED ( 28998 1080 ) N ;
- u_bulk42 SDFHx4_ASAP7_75t_R + PLACED ( 30672 1080 ) N ;
- u_bulk43 SDFHx4_ASAP7_75t_R + PLACED ( 32346 1080 ) N ;
- u_bulk44 SDFHx4_ASAP7_75t_R + PLACED ( 34020 1080 ) N ;
- u_bulk45 SDFHx4_ASAP7_75t_R + PLACED ( 35694 1080 ) N ;
- u_bulk46 SDFHx4_ASAP7_75t_R + PLACED ( 37368 1080 ) N ;
- u_bulk47 SDFHx4_ASAP7_75t_R + PLACED ( 39042 1080 ) N ;
- u_bulk48 SDFHx4_ASAP7_75t_R + PLACED ( 540 1350 ) FS ;
- u_bulk49 SDFHx4_ASAP7_75t_R + PLACED ( 2214 1350 ) FS ;
- u_bulk50 SDFHx4_ASAP7_75t_R + PLACED ( 3888 1350 ) FS ;
- u_bulk51 SDFHx4_ASAP7_75t_R + PLACED ( 5562 1350 ) FS ;
- u_bulk52 SDFHx4_ASAP7_75t_R + PLACED ( 7236 1350 ) FS ;
- u_bulk53 SDFHx4_ASAP7_75t_R + PLACED ( 8910 1350 ) FS ;
- u_bulk54 SDFHx4_ASAP7_75t_R + PLACED ( 10584 1350 ) FS ;
- u_bulk55 SDFHx4_ASAP7_75t_R + PLACED ( 12258 1350 ) FS ;
- u_bulk56 SDFHx4_ASAP7_75t_R + PLACED ( 13932 1350 ) FS ;
- u_bulk57 SDFHx4_ASAP7_75t_R + PLACED ( 15606 1350 ) FS ;
- u_bulk58 SDFHx4_ASAP7_75t_R + PLACED ( 17280 1350 ) FS ;
- u_bulk59 SDFHx4_ASAP7_75t_R + PLACED ( 18954 1350 ) FS ;
- u_bulk60 SDFHx4_ASAP7_75t_R + PLACED ( 20628 1350 ) FS ;
- u_bulk61 SDFHx4_ASAP7_75t_R + PLACED ( 22302 1350 ) FS ;
- u_bulk62 SDFHx4_ASAP7_75t_R + PLACED ( 23976 1350 ) FS ;
- u_bulk63 SDFHx4_ASAP7_75t_R + PLACED ( 25650 1350 ) FS ;
- u_bulk64 SDFHx4_ASAP7_75t_R + PLACED ( 27324 1350 ) FS ;
- u_bulk65 SDFHx4_ASAP7_75t_R + PLACED ( 28998 1350 ) FS ;
- u_bulk66 SDFHx4_ASAP7_75t_R + PLACED ( 30672 1350 ) FS ;
- u_bulk67 SDFHx4_ASAP7_75t_R + PLACED ( 32346 1350 ) FS ;
- u_bulk68 SDFHx4_ASAP7_75t_R + PLACED ( 34020 1350 ) FS ;
- u_bulk69 SDFHx4_ASAP7_75t_R + PLACED ( 35694 1350 ) FS ;
- u_bulk70 SDFHx4_ASAP7_75t_R + PLACED ( 37368 1350 ) FS ;
- u_bulk71 SDFHx4_ASAP7_75t_R + PLACED ( 39042 1350 ) FS ;
- u_bulk72 SDFHx4_ASAP7_75t_R + PLACED ( 540 1620 ) N ;
- u_bulk73 SDFHx4_ASAP7_75t_R + PLACED ( 2214 1620 ) N ;
- u_bulk74 SDFHx4_ASAP7_75t_R + PLACED ( 3888 1620 ) N ;
- u_bulk75 SDFHx4_ASAP7_75t_R + PLACED ( 5562 1620 ) N ;
- u_bulk76 SDFHx4_ASAP7_75t_R + PLACED ( 7236 1620 ) N ;
- u_bulk77 SDFHx4_ASAP7_75t_R + PLACED ( 8910 1620 ) N ;
- u_bulk78 SDFHx4_ASAP7_75t_R + PLACED ( 10584 1620 ) N ;
- u_bulk79 SDFHx4_ASAP7_75t_R + PLACED ( 12258 1620 ) N ;
- u_bulk80 SDFHx4_ASAP7_75t_R + PLACED ( 13932 1620 ) N ;
- u_bulk81 SDFHx4_ASAP7_75t_R + PLACED ( 15606 1620 ) N ;
- u_bulk82 SDFHx4_ASAP7_75t_R + PLACED ( 17280 1620 ) N ;
- u_bulk83 SDFHx4_ASAP7_75t_R + PLACED ( 18954 1620 ) N ;
- u_bulk84 SDFHx4_ASAP7_75t_R + PLACED ( 20628 1620 ) N ;
- u_bulk85 SDFHx4_ASAP7_75t_R + PLACED ( 22302 1620 ) N ;
- u_bulk86 SDFHx4_ASAP7_75t_R + PLACED ( 23976 1620 ) N ;
- u_bulk87 SDFHx4_ASAP7_75t_R + PLACED ( 25650 1620 ) N ;
- u_bulk88 SDFHx4_ASAP7_75t_R + PLACED ( 27324 1620 ) N ;
- u_bulk89 SDFHx4_ASAP7_75t_R + PLACED ( 28998 1620 ) N ;
- u_bulk90 SDFHx4_ASAP7_75t_R + PLACED ( 30672 1620 ) N ;
- u_bulk91 SDFHx4_ASAP7_75t_R + PLACED ( 32346 1620 ) N ;
- u_bulk92 SDFHx4_ASAP7_75t_R + PLACED ( 34020 1620 ) N ;
- u_bulk93 SDFHx4_ASAP7_75t_R + PLACED ( 35694 1620 ) N ;
- u_bulk94 SDFHx4_ASAP7_75t_R + PLACED ( 37368 1620 ) N ;
- u_bulk95 SDFHx4_ASAP7_75t_R + PLACED ( 39042 1620 ) N ;
- u_bulk96 SDFHx4_ASAP7_75t_R + PLACED ( 540 1890 ) FS ;
- u_bulk97 SDFHx4_ASAP7_75t_R + PLACED ( 2214 1890 ) FS ;
- u_bulk98 SDFHx4_ASAP7_75t_R + PLACED ( 3888 1890 ) FS ;
- u_bulk99 SDFHx4_ASAP7_75t_R + PLACED ( 5562 1890 ) FS ;
- u_bulk100 SDFHx4_ASAP7_75t_R + PLACED ( 7236 1890 ) FS ;
- u_bulk101 SDFHx4_ASAP7_75t_R + PLACED ( 8910 1890 ) FS ;
- u_bulk102 SDFHx4_ASAP7_75t_R + PLACED ( 10584 1890 ) FS ;
- u_bulk103 SDFHx4_ASAP7_75t_R + PLACED ( 12258 1890 ) FS ;
- u_bulk104 SDFHx4_ASAP7_75t_R + PLACED ( 13932 1890 ) FS ;
- u_bulk105 SDFHx4_ASAP7_75t_R + PLACED ( 15606 1890 ) FS ;
- u_bulk106 SDFHx4_ASAP7_75t_R + PLACED ( 17280 1890 ) FS ;
- u_bulk107 SDFHx4_ASAP7_75t_R + PLACED ( 18954 1890 ) FS ;
- u_bulk108 SDFHx4_ASAP7_75t_R + PLACED ( 20628 1890 ) FS ;
- u_bulk109 SDFHx4_ASAP7_75t_R + PLACED ( 22302 1890 ) FS ;
- u_bulk110 SDFHx4_ASAP7_75t_R + PLACED ( 23976 1890 ) FS ;
- u_bulk111 SDFHx4_ASAP7_75t_R + PLACED ( 25650 1890 ) FS ;
- u_bulk112 SDFHx4_ASAP7_75t_R + PLACED ( 27324 1890 ) FS ;
- u_bulk113 SDFHx4_ASAP7_75t_R + PLACED ( 28998 1890 ) FS ;
- u_bulk114 SDFHx4_ASAP7_75t_R + PLACED ( 30672 1890 ) FS ;
- u_bulk115 SDFHx4_ASAP7_75t_R + PLACED ( 32346 1890 ) FS ;
- u_bulk116 SDFHx4_ASAP7_75t_R + PLACED ( 34020 1890 ) FS ;
- u_bulk117 SDFHx4_ASAP7_75t_R + PLACED ( 35694 1890 ) FS ;
- u_bulk118 SDFHx4_ASAP7_75t_R + PLACED ( 37368 1890 ) FS ;
- u_bulk119 SDFHx4_ASAP7_75t_R + PLACED ( 39042 1890 ) FS ;
- u_bulk120 SDFHx4_ASAP7_75t_R + PLACED ( 540 2160 ) N ;
- u_bulk121 SDFHx4_ASAP7_75t_R + PLACED ( 2214 2160 ) N ;
- u_bulk122 SDFHx4_ASAP7_75t_R + PLACED ( 3888 2160 ) N ;
- u_bulk123 SDFHx4_ASAP7_75t_R + PLACED ( 5562 2160 ) N ;
- u_bulk124 SDFHx4_ASAP7_75t_R + PLACED ( 7236 2160 ) N ;
- u_bulk125 SDFHx4_ASAP7_75t_R + PLACED ( 8910 2160 ) N ;
- u_bulk126 SDFHx4_ASAP7_75t_R + PLACED ( 10584 2160 ) N ;
- u_bulk127 SDFHx4_ASAP7_75t_R + PLACED ( 12258 2160 ) N ;
- u_bulk128 SDFHx4_ASAP7_75t_R + PLACED ( 13932 2160 ) N ;
- u_bulk129 SDFHx4_ASAP7_75t_R + PLACED ( 15606 2160 ) N ;
- u_bulk130 SDFHx4_ASAP7_75t_R + PLACED ( 17280 2160 ) N ;
- u_bulk131 SDFHx4_ASAP7_75t_R + PLACED ( 18954 2160 ) N ;
- u_bulk132 SDFHx4_ASAP7_75t_R + PLACED ( 20628 2160 ) N ;
- u_bulk133 SDFHx4_ASAP7_75t_R + PLACED ( 22302 2160 ) N ;
- u_bulk134 SDFHx4_ASAP7_75t_R + PLACED ( 23976 2160 ) N ;
- u_bulk135 SDFHx4_ASAP7_75t_R + PLACED ( 25650 2160 ) N ;
- u_bulk136 SDFHx4_ASAP7_75t_R + PLACED ( 27324 2160 ) N ;
- u_bulk137 SDFHx4_ASAP7_75t_R + PLACED ( 28998 2160 ) N ;
- u_bulk138 SDFHx4_ASAP7_75t_R + PLACED ( 30672 2160 ) N ;
- u_bulk139 SDFHx4_ASAP7_75t_R + PLACED ( 32346 2160 ) N ;
- u_bulk140 SDFHx4_ASAP7_75t_R + PLACED ( 34020 2160 ) N ;
- u_bulk141 SDFHx4_ASAP7_75t_R + PLACED ( 35694 2160 ) N ;
- u_bulk142 SDFHx4_ASAP7_75t_R + PLACED ( 37368 2160 ) N ;
- u_bulk143 SDFHx4_ASAP7_75t_R + PLACED ( 39042 2160 ) N ;
- u_bulk144 SDFHx4_ASAP7_75t_R + PLACED ( 540 2430 ) FS ;
- u_bulk145 SDFHx4_ASAP7_75t_R + PLACED ( 2214 2430 ) FS ;
- u_bulk146 SDFHx4_ASAP7_75t_R + PLACED ( 3888 2430 ) FS ;
- u_bulk147 SDFHx4_ASAP7_75t_R + PLACED ( 5562 2430 ) FS ;
- u_bulk148 SDFHx4_ASAP7_75t_R + PLACED ( 7236 2430 ) FS ;
- u_bulk149 SDFHx4_ASAP7_75t_R + PLACED ( 8910 2430 ) FS ;
- u_bulk150 SDFHx4_ASAP7_75t_R + PLACED ( 10584 2430 ) FS ;
- u_bulk151 SDFHx4_ASAP7_75t_R + PLACED ( 12258 2430 ) FS ;
- u_bulk152 SDFHx4_ASAP7_75t_R + PLACED ( 13932 2430 ) FS ;
- u_bulk153 SDFHx4_ASAP7_75t_R + PLACED ( 15606 2430 ) FS ;
- u_bulk154 SDFHx4_ASAP7_75t_R + PLACED ( 17280 2430 ) FS ;
- u_bulk155 SDFHx4_ASAP7_75t_R + PLACED ( 18954 2430 ) FS ;
- u_bulk156 SDFHx4_ASAP7_75t_R + PLACED ( 20628 2430 ) FS ;
- u_bulk157 SDFHx4_ASAP7_75t_R + PLACED ( 22302 2430 ) FS ;
- u_bulk158 SDFHx4_ASAP7_75t_R + PLACED ( 23976 2430 ) FS ;
- u_bulk159 SDFHx4_ASAP7_75t_R + PLACED ( 25650 2430 ) FS ;
- u_bulk160 SDFHx4_ASAP7_75t_R + PLACED ( 27324 2430 ) FS ;
- u_bulk161 SDFHx4_ASAP7_75t_R + PLACED ( 28998 2430 ) FS ;
- u_bulk162 SDFHx4_ASAP7_75t_R + PLACED ( 30672 2430 ) FS ;
- u_bulk163 SDFHx4_ASAP7_75t_R + PLACED ( 32346 2430 ) FS ;
- u_bulk164 SDFHx4_ASAP7_75t_R + PLACED ( 34020 2430 ) FS ;
- u_bulk165 SDFHx4_ASAP7_75t_R + PLACED ( 35694 2430 ) FS ;
- u_bulk166 SDFHx4_ASAP7_75t_R + PLACED ( 37368 2430 ) FS ;
- u_bulk167 SDFHx4_ASAP7_75t_R + PLACED ( 39042 2430 ) FS ;
- u_bulk168 SDFHx4_ASAP7_75t_R + PLACED ( 540 2700 ) N ;
- u_bulk169 SDFHx4_ASAP7_75t_R + PLACED ( 2214 2700 ) N ;
- u_bulk170 SDFHx4_ASAP7_75t_R + PLACED ( 3888 2700 ) N ;
- u_bulk171 SDFHx4_ASAP7_75t_R + PLACED ( 5562 2700 ) N ;
- u_bulk172 SDFHx4_ASAP7_75t_R + PLACED ( 7236 2700 ) N ;
- u_bulk173 SDFHx4_ASAP7_75t_R + PLACED ( 8910 2700 ) N ;
- u_bulk174 SDFHx4_ASAP7_75t_R + PLACED ( 10584 2700 ) N ;
- u_bulk175 SDFHx4_ASAP7_75t_R + PLACED ( 12258 2700 ) N ;
- u_bulk176 SDFHx4_ASAP7_75t_R + PLACED ( 13932 2700 ) N ;
- u_bulk177 SDFHx4_ASAP7_75t_R + PLACED ( 15606 2700 ) N ;
- u_bulk178 SDFHx4_ASAP7_75t_R + PLACED ( 17280 2700 ) N ;
- u_bulk179 SDFHx4_ASAP7_75t_R + PLACED ( 18954 2700 ) N ;
- u_bulk180 SDFHx4_ASAP7_75t_R + PLACED ( 20628 2700 ) N ;
- u_bulk181 SDFHx4_ASAP7_75t_R + PLACED ( 22302 2700 ) N ;
- u_bulk182 SDFHx4_ASAP7_75t_R + PLACED ( 23976 2700 ) N ;
- u_bulk183 SDFHx4_ASAP7_75t_R + PLACED ( 25650 2700 ) N ;
- u_bulk184 SDFHx4_ASAP7_75t_R + PLACED ( 27324 2700 ) N ;
- u_bulk185 SDFHx4_ASAP7_75t_R + PLACED ( 28998 2700 ) N ;
- u_bulk186 SDFHx4_ASAP7_75t_R + PLACED ( 30672 2700 ) N ;
- u_bulk187 SDFHx4_ASAP7_75t_R + PLACED ( 32346 2700 ) N ;
- u_bulk188 SDFHx4_ASAP7_75t_R + PLACED ( 34020 2700 ) N ;
- u_bulk189 SDFHx4_ASAP7_75t_R + PLACED ( 35694 2700 ) N ;
- u_bulk190 SDFHx4_ASAP7_75t_R + PLACED ( 37368 2700 ) N ;
- u_bulk191 SDFHx4_ASAP7_75t_R + PLACED ( 39042 2700 ) N ;
- u_bulk192 SDFHx4_ASAP7_75t_R + PLACED ( 540 2970 ) FS ;
- u_bulk193 SDFHx4_ASAP7_75t_R + PLACED ( 2214 2970 ) FS ;
- u_bulk194 SDFHx4_ASAP7_75t_R + PLACED ( 3888 2970 ) FS ;
- u_bulk195 SDFHx4_ASAP7_75t_R + PLACED ( 5562 2970 ) FS ;
- u_bulk196 SDFHx4_ASAP7_75t_R + PLACED ( 7236 2970 ) FS ;
- u_bulk197 SDFHx4_ASAP7_75t_R + PLACED ( 8910 2970 ) FS ;
- u_bulk198 SDFHx4_ASAP7_75t_R + PLACED ( 10584 2970 ) FS ;
- u_bulk199 SDFHx4_ASAP7_75t_R + PLACED ( 12258 2970 ) FS ;
- u_bulk200 SDFHx4_ASAP7_75t_R + PLACED ( 13932 2970 ) FS ;
- u_bulk201 SDFHx4_ASAP7_75t_R + PLACED ( 15606 2970 ) FS ;
- u_bulk202 SDFHx4_ASAP7_75t_R + PLACED ( 17280 2970 ) FS ;
- u_bulk203 SDFHx4_ASAP7_75t_R + PLACED ( 18954 2970 ) FS ;
- u_bulk204 SDFHx4_ASAP7_75t_R + PLACED ( 20628 2970 ) FS ;
- u_bulk205 SDFHx4_ASAP7_75t_R + PLACED ( 22302 2970 ) FS ;
- u_bulk206 SDFHx4_ASAP7_75t_R + PLACED ( 23976 2970 ) FS ;
- u_bulk207 SDFHx4_ASAP7_75t_R + PLACED ( 25650 2970 ) FS ;
- u_bulk208 SDFHx4_ASAP7_75t_R + PLACED ( 27324 2970 ) FS ;
- u_bulk209 SDFHx4_ASAP7_75t_R + PLACED ( 28998 2970 ) FS ;
- u_bulk210 SDFHx4_ASAP7_75t_R + PLACED ( 30672 2970 ) FS ;
- u_bulk211 SDFHx4_ASAP7_75t_R + PLACED ( 32346 2970 ) FS ;
- u_bulk212 SDFHx4_ASAP7_75t_R + PLACED ( 34020 2970 ) FS ;
- u_bulk213 SDFHx4_ASAP7_75t_R + PLACED ( 35694 2970 ) FS ;
- u_bulk214 SDFHx4_ASAP7_75t_R + PLACED ( 37368 2970 ) FS ;
- u_bulk215 SDFHx4_ASAP7_75t_R + PLACED ( 39042 2970 ) FS ;
- u_bulk216 SDFHx4_ASAP7_75t_R + PLACED ( 540 3240 ) N ;
- u_bulk217 SDFHx4_ASAP7_75t_R + PLACED ( 2214 3240 ) N ;
- u_bulk218 SDFHx4_ASAP7_75t_R + PLACED ( 3888 3240 ) N ;
- u_bulk219 SDFHx4_ASAP7_75t_R + PLACED ( 5562 3240 ) N ;
- u_bulk220 SDFHx4_ASAP7_75t_R + PLACED ( 7236 3240 ) N ;
- u_bulk221 SDFHx4_ASAP7_75t_R + PLACED ( 8910 3240 ) N ;
- u_bulk222 SDFHx4_ASAP7_75t_R + PLACED ( 10584 3240 ) N ;
- u_bulk223 SDFHx4_ASAP7_75t_R + PLACED ( 12258 3240 ) N ;
- u_bulk224 SDFHx4_ASAP7_75t_R + PLACED ( 13932 3240 ) N ;
- u_bulk225 SDFHx4_ASAP7_75t_R + PLACED ( 15606 3240 ) N ;
- u_bulk226 SDFHx4_ASAP7_75t_R + PLACED ( 17280 3240 ) N ;
- u_bulk227 SDFHx4_ASAP7_75t_R + PLACED ( 18954 3240 ) N ;
- u_bulk228 SDFHx4_ASAP7_75t_R + PLACED ( 20628 3240 ) N ;
- u_bulk229 SDFHx4_ASAP7_75t_R + PLACED ( 22302 3240 ) N ;
- u_bulk230 SDFHx4_ASAP7_75t_R + PLACED ( 23976 3240 ) N ;
- u_bulk231 SDFHx4_ASAP7_75t_R + PLACED ( 25650 3240 ) N ;
- u_bulk232 SDFHx4_ASAP7_75t_R + PLACED ( 27324 3240 ) N ;
- u_bulk233 SDFHx4_ASAP7_75t_R + PLACED ( 28998 3240 ) N ;
- u_bulk234 SDFHx4_ASAP7_75t_R + PLACED ( 30672 3240 ) N ;
- u_bulk235 SDFHx4_ASAP7_75t_R + PLACED ( 32346 3240 ) N ;
- u_bulk236 SDFHx4_ASAP7_75t_R + PLACED ( 34020 3240 ) N ;
- u_bulk237 SDFHx4_ASAP7_75t_R + PLACED ( 35694 3240 ) N ;
- u_bulk238 SDFHx4_ASAP7_75t_R + PLACED ( 37368 3240 ) N ;
- u_bulk239 SDFHx4_ASAP7_75t_R + PLACED ( 39042 3240 ) N ;
END COMPONENTS
NETS 1 ;
- spare_g0_tie_low ( spare_g0_tiel0 L ) ( spare_g0_nand0 A ) ( spare_g0_nand0 B ) ( spare_g0_nand1 A ) ( spare_g0_nand1 B ) ( spare_g0_nor0 A ) ( spare_g0_nor0 B ) ( spare_g0_nor1 A ) ( spare_g0_nor1 B ) ( spare_g0_inv0 A ) ( spare_g0_inv1 A ) ( spare_g0_inv2 A ) ( spare_g0_ao0 A1 ) ( spare_g0_ao0 A2 ) ( spare_g0_ao0 B1 ) ( spare_g0_ao0 B2 ) ( spare_g0_ao1 A1 ) ( spare_g0_ao1 A2 ) ( spare_g0_ao1 B1 ) ( spare_g0_ao1 B2 ) ( spare_g0_flop0 CLK ) ( spare_g0_flop0 D ) ( spare_g0_flop0 SE ) ( spare_g0_flop0 SI ) ( spare_g0_flop1 CLK ) ( spare_g0_flop1 D ) ( spare_g0_flop1 SE ) ( spare_g0_flop1 SI ) ;
END NETS
END DESIGN
