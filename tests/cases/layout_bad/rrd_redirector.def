# Written by make_def.py in this folder.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rrd_redirector ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 108864 54000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 4320 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 4590 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 4860 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 5130 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 5400 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 5670 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 5940 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1080 6210 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1080 6480 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1080 6750 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1080 7020 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1080 7290 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 1080 7560 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 1080 7830 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 1080 8100 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 1080 8370 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 1080 8640 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 1080 8910 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 1080 9180 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 1080 9450 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 1080 9720 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 1080 9990 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 1080 10260 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 1080 10530 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 1080 10800 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 1080 11070 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 1080 11340 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 1080 11610 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 1080 11880 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 1080 12150 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 1080 12420 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 1080 12690 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 1080 12960 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 1080 13230 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 1080 13500 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 1080 13770 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 1080 14040 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 1080 14310 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 1080 14580 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 1080 14850 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 1080 15120 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 1080 15390 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 1080 15660 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 1080 15930 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 1080 16200 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 1080 16470 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 1080 16740 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 1080 17010 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 1080 17280 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 1080 17550 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 1080 17820 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 1080 18090 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 1080 18360 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 1080 18630 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 1080 18900 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 1080 19170 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 1080 19440 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 1080 19710 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 1080 19980 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 1080 20250 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 1080 20520 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 1080 20790 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 1080 21060 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 1080 21330 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 1080 21600 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 1080 21870 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 1080 22140 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 1080 22410 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 1080 22680 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 1080 22950 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 1080 23220 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 1080 23490 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 1080 23760 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 1080 24030 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 1080 24300 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 1080 24570 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 1080 24840 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 1080 25110 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 1080 25380 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 1080 25650 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 1080 25920 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 1080 26190 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 1080 26460 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 1080 26730 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 1080 27000 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 1080 27270 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 1080 27540 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 1080 27810 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 1080 28080 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 1080 28350 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 1080 28620 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 1080 28890 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 1080 29160 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 1080 29430 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 1080 29700 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_107 asap7sc7p5t 1080 29970 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_108 asap7sc7p5t 1080 30240 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_109 asap7sc7p5t 1080 30510 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_110 asap7sc7p5t 1080 30780 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_111 asap7sc7p5t 1080 31050 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_112 asap7sc7p5t 1080 31320 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_113 asap7sc7p5t 1080 31590 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_114 asap7sc7p5t 1080 31860 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_115 asap7sc7p5t 1080 32130 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_116 asap7sc7p5t 1080 32400 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_117 asap7sc7p5t 1080 32670 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_118 asap7sc7p5t 1080 32940 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_119 asap7sc7p5t 1080 33210 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_120 asap7sc7p5t 1080 33480 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_121 asap7sc7p5t 1080 33750 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_122 asap7sc7p5t 1080 34020 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_123 asap7sc7p5t 1080 34290 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_124 asap7sc7p5t 1080 34560 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_125 asap7sc7p5t 1080 34830 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_126 asap7sc7p5t 1080 35100 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_127 asap7sc7p5t 1080 35370 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_128 asap7sc7p5t 1080 35640 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_129 asap7sc7p5t 1080 35910 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_130 asap7sc7p5t 1080 36180 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_131 asap7sc7p5t 1080 36450 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_132 asap7sc7p5t 1080 36720 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_133 asap7sc7p5t 1080 36990 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_134 asap7sc7p5t 1080 37260 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_135 asap7sc7p5t 1080 37530 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_136 asap7sc7p5t 1080 37800 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_137 asap7sc7p5t 1080 38070 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_138 asap7sc7p5t 1080 38340 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_139 asap7sc7p5t 1080 38610 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_140 asap7sc7p5t 1080 38880 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_141 asap7sc7p5t 1080 39150 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_142 asap7sc7p5t 1080 39420 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_143 asap7sc7p5t 1080 39690 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_144 asap7sc7p5t 1080 39960 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_145 asap7sc7p5t 1080 40230 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_146 asap7sc7p5t 1080 40500 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_147 asap7sc7p5t 1080 40770 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_148 asap7sc7p5t 1080 41040 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_149 asap7sc7p5t 1080 41310 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_150 asap7sc7p5t 1080 41580 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_151 asap7sc7p5t 1080 41850 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_152 asap7sc7p5t 1080 42120 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_153 asap7sc7p5t 1080 42390 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_154 asap7sc7p5t 1080 42660 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_155 asap7sc7p5t 1080 42930 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_156 asap7sc7p5t 1080 43200 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_157 asap7sc7p5t 1080 43470 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_158 asap7sc7p5t 1080 43740 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_159 asap7sc7p5t 1080 44010 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_160 asap7sc7p5t 1080 44280 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_161 asap7sc7p5t 1080 44550 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_162 asap7sc7p5t 1080 44820 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_163 asap7sc7p5t 1080 45090 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_164 asap7sc7p5t 1080 45360 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_165 asap7sc7p5t 1080 45630 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_166 asap7sc7p5t 1080 45900 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_167 asap7sc7p5t 1080 46170 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_168 asap7sc7p5t 1080 46440 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_169 asap7sc7p5t 1080 46710 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_170 asap7sc7p5t 1080 46980 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_171 asap7sc7p5t 1080 47250 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_172 asap7sc7p5t 1080 47520 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_173 asap7sc7p5t 1080 47790 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_174 asap7sc7p5t 1080 48060 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_175 asap7sc7p5t 1080 48330 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_176 asap7sc7p5t 1080 48600 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_177 asap7sc7p5t 1080 48870 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_178 asap7sc7p5t 1080 49140 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_179 asap7sc7p5t 1080 49410 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_180 asap7sc7p5t 1080 49680 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_181 asap7sc7p5t 1080 49950 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_182 asap7sc7p5t 1080 50220 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_183 asap7sc7p5t 1080 50490 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_184 asap7sc7p5t 1080 50760 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_185 asap7sc7p5t 1080 51030 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_186 asap7sc7p5t 1080 51300 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_187 asap7sc7p5t 1080 51570 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_188 asap7sc7p5t 1080 51840 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_189 asap7sc7p5t 1080 52110 FS DO 1976 BY 1 STEP 54 0 ;
ROW ROW_190 asap7sc7p5t 1080 52380 N DO 1976 BY 1 STEP 54 0 ;
ROW ROW_191 asap7sc7p5t 1080 52650 FS DO 1976 BY 1 STEP 54 0 ;
COMPONENTS 224 ;
    - u_queue_0 fakeregfile_64x64 + FIXED ( 1080 1080 ) N ;
    - u_queue_1 fakeregfile_64x64 + FIXED ( 27080 1080 ) N ;
    - u_queue_2 fakeregfile_64x64 + FIXED ( 53080 1080 ) N ;
    - u_queue_3 fakeregfile_64x64 + FIXED ( 79080 1080 ) N ;
    - cell_0 NAND2x1_ASAP7_75t_SL + PLACED ( 12000 40000 ) N ;
    - cell_1 NAND2x1_ASAP7_75t_SL + PLACED ( 12648 40000 ) N ;
    - cell_2 NAND2x1_ASAP7_75t_SL + PLACED ( 13296 40000 ) N ;
    - cell_3 NAND2x1_ASAP7_75t_SL + PLACED ( 13944 40000 ) N ;
    - cell_4 NAND2x1_ASAP7_75t_SL + PLACED ( 14592 40000 ) N ;
    - cell_5 NAND2x1_ASAP7_75t_SL + PLACED ( 15240 40000 ) N ;
    - cell_6 NAND2x1_ASAP7_75t_SL + PLACED ( 15888 40000 ) N ;
    - cell_7 NAND2x1_ASAP7_75t_SL + PLACED ( 16536 40000 ) N ;
    - cell_8 NAND2x1_ASAP7_75t_SL + PLACED ( 17184 40000 ) N ;
    - cell_9 NAND2x1_ASAP7_75t_SL + PLACED ( 17832 40000 ) N ;
    - cell_10 NAND2x1_ASAP7_75t_SL + PLACED ( 18480 40000 ) N ;
    - cell_11 NAND2x1_ASAP7_75t_SL + PLACED ( 19128 40000 ) N ;
    - cell_12 NAND2x1_ASAP7_75t_SL + PLACED ( 19776 40000 ) N ;
    - cell_13 NAND2x1_ASAP7_75t_SL + PLACED ( 20424 40000 ) N ;
    - cell_14 NAND2x1_ASAP7_75t_SL + PLACED ( 21072 40000 ) N ;
    - cell_15 NAND2x1_ASAP7_75t_SL + PLACED ( 21720 40000 ) N ;
    - cell_16 NAND2x1_ASAP7_75t_SL + PLACED ( 22368 40000 ) N ;
    - cell_17 NAND2x1_ASAP7_75t_SL + PLACED ( 23016 40000 ) N ;
    - cell_18 NAND2x1_ASAP7_75t_SL + PLACED ( 23664 40000 ) N ;
    - cell_19 NAND2x1_ASAP7_75t_SL + PLACED ( 24312 40000 ) N ;
    - cell_20 NAND2x1_ASAP7_75t_SL + PLACED ( 24960 40000 ) N ;
    - cell_21 NAND2x1_ASAP7_75t_SL + PLACED ( 25608 40000 ) N ;
    - cell_22 NAND2x1_ASAP7_75t_SL + PLACED ( 26256 40000 ) N ;
    - cell_23 NAND2x1_ASAP7_75t_SL + PLACED ( 26904 40000 ) N ;
    - cell_24 NAND2x1_ASAP7_75t_SL + PLACED ( 27552 40000 ) N ;
    - cell_25 NAND2x1_ASAP7_75t_SL + PLACED ( 28200 40000 ) N ;
    - cell_26 NAND2x1_ASAP7_75t_SL + PLACED ( 28848 40000 ) N ;
    - cell_27 NAND2x1_ASAP7_75t_SL + PLACED ( 29496 40000 ) N ;
    - cell_28 NAND2x1_ASAP7_75t_SL + PLACED ( 30144 40000 ) N ;
    - cell_29 NAND2x1_ASAP7_75t_SL + PLACED ( 30792 40000 ) N ;
    - cell_30 NAND2x1_ASAP7_75t_SL + PLACED ( 31440 40000 ) N ;
    - cell_31 NAND2x1_ASAP7_75t_SL + PLACED ( 32088 40000 ) N ;
    - cell_32 NAND2x1_ASAP7_75t_SL + PLACED ( 32736 40000 ) N ;
    - cell_33 NAND2x1_ASAP7_75t_SL + PLACED ( 33384 40000 ) N ;
    - cell_34 NAND2x1_ASAP7_75t_SL + PLACED ( 34032 40000 ) N ;
    - cell_35 NAND2x1_ASAP7_75t_SL + PLACED ( 34680 40000 ) N ;
    - cell_36 NAND2x1_ASAP7_75t_SL + PLACED ( 35328 40000 ) N ;
    - cell_37 NAND2x1_ASAP7_75t_SL + PLACED ( 35976 40000 ) N ;
    - cell_38 NAND2x1_ASAP7_75t_SL + PLACED ( 36624 40000 ) N ;
    - cell_39 NAND2x1_ASAP7_75t_SL + PLACED ( 37272 40000 ) N ;
    - cell_40 NAND2x1_ASAP7_75t_R + PLACED ( 37920 40000 ) N ;
    - cell_41 NAND2x1_ASAP7_75t_R + PLACED ( 38568 40000 ) N ;
    - cell_42 NAND2x1_ASAP7_75t_R + PLACED ( 39216 40000 ) N ;
    - cell_43 NAND2x1_ASAP7_75t_R + PLACED ( 39864 40000 ) N ;
    - cell_44 NAND2x1_ASAP7_75t_R + PLACED ( 40512 40000 ) N ;
    - cell_45 NAND2x1_ASAP7_75t_R + PLACED ( 41160 40000 ) N ;
    - cell_46 NAND2x1_ASAP7_75t_R + PLACED ( 41808 40000 ) N ;
    - cell_47 NAND2x1_ASAP7_75t_R + PLACED ( 42456 40000 ) N ;
    - cell_48 NAND2x1_ASAP7_75t_R + PLACED ( 43104 40000 ) N ;
    - cell_49 NAND2x1_ASAP7_75t_R + PLACED ( 43752 40000 ) N ;
    - cell_50 NAND2x1_ASAP7_75t_R + PLACED ( 12000 40270 ) N ;
    - cell_51 NAND2x1_ASAP7_75t_R + PLACED ( 12648 40270 ) N ;
    - cell_52 NAND2x1_ASAP7_75t_R + PLACED ( 13296 40270 ) N ;
    - cell_53 NAND2x1_ASAP7_75t_R + PLACED ( 13944 40270 ) N ;
    - cell_54 NAND2x1_ASAP7_75t_R + PLACED ( 14592 40270 ) N ;
    - cell_55 NAND2x1_ASAP7_75t_R + PLACED ( 15240 40270 ) N ;
    - cell_56 NAND2x1_ASAP7_75t_R + PLACED ( 15888 40270 ) N ;
    - cell_57 NAND2x1_ASAP7_75t_R + PLACED ( 16536 40270 ) N ;
    - cell_58 NAND2x1_ASAP7_75t_R + PLACED ( 17184 40270 ) N ;
    - cell_59 NAND2x1_ASAP7_75t_R + PLACED ( 17832 40270 ) N ;
    - cell_60 NAND2x1_ASAP7_75t_R + PLACED ( 18480 40270 ) N ;
    - cell_61 NAND2x1_ASAP7_75t_R + PLACED ( 19128 40270 ) N ;
    - cell_62 NAND2x1_ASAP7_75t_R + PLACED ( 19776 40270 ) N ;
    - cell_63 NAND2x1_ASAP7_75t_R + PLACED ( 20424 40270 ) N ;
    - cell_64 NAND2x1_ASAP7_75t_R + PLACED ( 21072 40270 ) N ;
    - cell_65 NAND2x1_ASAP7_75t_R + PLACED ( 21720 40270 ) N ;
    - cell_66 NAND2x1_ASAP7_75t_R + PLACED ( 22368 40270 ) N ;
    - cell_67 NAND2x1_ASAP7_75t_R + PLACED ( 23016 40270 ) N ;
    - cell_68 NAND2x1_ASAP7_75t_R + PLACED ( 23664 40270 ) N ;
    - cell_69 NAND2x1_ASAP7_75t_R + PLACED ( 24312 40270 ) N ;
    - cell_70 NAND2x1_ASAP7_75t_R + PLACED ( 24960 40270 ) N ;
    - cell_71 NAND2x1_ASAP7_75t_R + PLACED ( 25608 40270 ) N ;
    - cell_72 NAND2x1_ASAP7_75t_R + PLACED ( 26256 40270 ) N ;
    - cell_73 NAND2x1_ASAP7_75t_R + PLACED ( 26904 40270 ) N ;
    - cell_74 NAND2x1_ASAP7_75t_R + PLACED ( 27552 40270 ) N ;
    - cell_75 NAND2x1_ASAP7_75t_R + PLACED ( 28200 40270 ) N ;
    - cell_76 NAND2x1_ASAP7_75t_R + PLACED ( 28848 40270 ) N ;
    - cell_77 NAND2x1_ASAP7_75t_R + PLACED ( 29496 40270 ) N ;
    - cell_78 NAND2x1_ASAP7_75t_R + PLACED ( 30144 40270 ) N ;
    - cell_79 NAND2x1_ASAP7_75t_R + PLACED ( 30792 40270 ) N ;
    - cell_80 NAND2x1_ASAP7_75t_R + PLACED ( 31440 40270 ) N ;
    - cell_81 NAND2x1_ASAP7_75t_R + PLACED ( 32088 40270 ) N ;
    - cell_82 NAND2x1_ASAP7_75t_R + PLACED ( 32736 40270 ) N ;
    - cell_83 NAND2x1_ASAP7_75t_R + PLACED ( 33384 40270 ) N ;
    - cell_84 NAND2x1_ASAP7_75t_R + PLACED ( 34032 40270 ) N ;
    - cell_85 NAND2x1_ASAP7_75t_R + PLACED ( 34680 40270 ) N ;
    - cell_86 NAND2x1_ASAP7_75t_R + PLACED ( 35328 40270 ) N ;
    - cell_87 NAND2x1_ASAP7_75t_R + PLACED ( 35976 40270 ) N ;
    - cell_88 NAND2x1_ASAP7_75t_R + PLACED ( 36624 40270 ) N ;
    - cell_89 NAND2x1_ASAP7_75t_R + PLACED ( 37272 40270 ) N ;
    - cell_90 NAND2x1_ASAP7_75t_R + PLACED ( 37920 40270 ) N ;
    - cell_91 NAND2x1_ASAP7_75t_R + PLACED ( 38568 40270 ) N ;
    - cell_92 NAND2x1_ASAP7_75t_R + PLACED ( 39216 40270 ) N ;
    - cell_93 NAND2x1_ASAP7_75t_R + PLACED ( 39864 40270 ) N ;
    - cell_94 NAND2x1_ASAP7_75t_R + PLACED ( 40512 40270 ) N ;
    - cell_95 NAND2x1_ASAP7_75t_R + PLACED ( 41160 40270 ) N ;
    - cell_96 NAND2x1_ASAP7_75t_R + PLACED ( 41808 40270 ) N ;
    - cell_97 NAND2x1_ASAP7_75t_R + PLACED ( 42456 40270 ) N ;
    - cell_98 NAND2x1_ASAP7_75t_R + PLACED ( 43104 40270 ) N ;
    - cell_99 NAND2x1_ASAP7_75t_R + PLACED ( 43752 40270 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_SL + FIXED ( 1080 40000 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_SL + PLACED ( 50000 45000 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_SL + FIXED ( 26080 40000 ) N ;
    - FILLER_1 FILLERxp5_ASAP7_75t_SL + PLACED ( 50054 45000 ) N ;
    - TAP_2 TAPCELL_ASAP7_75t_SL + FIXED ( 51080 40000 ) N ;
    - FILLER_2 FILLERxp5_ASAP7_75t_SL + PLACED ( 50108 45000 ) N ;
    - TAP_3 TAPCELL_ASAP7_75t_SL + FIXED ( 76080 40000 ) N ;
    - FILLER_3 FILLERxp5_ASAP7_75t_SL + PLACED ( 50162 45000 ) N ;
    - TAP_4 TAPCELL_ASAP7_75t_SL + FIXED ( 1080 40270 ) N ;
    - FILLER_4 FILLERxp5_ASAP7_75t_SL + PLACED ( 50216 45000 ) N ;
    - TAP_5 TAPCELL_ASAP7_75t_SL + FIXED ( 26080 40270 ) N ;
    - FILLER_5 FILLERxp5_ASAP7_75t_SL + PLACED ( 50270 45000 ) N ;
    - TAP_6 TAPCELL_ASAP7_75t_SL + FIXED ( 51080 40270 ) N ;
    - FILLER_6 FILLERxp5_ASAP7_75t_SL + PLACED ( 50324 45000 ) N ;
    - TAP_7 TAPCELL_ASAP7_75t_SL + FIXED ( 76080 40270 ) N ;
    - FILLER_7 FILLERxp5_ASAP7_75t_SL + PLACED ( 50378 45000 ) N ;
    - TAP_8 TAPCELL_ASAP7_75t_SL + FIXED ( 1080 40540 ) N ;
    - FILLER_8 FILLERxp5_ASAP7_75t_SL + PLACED ( 50432 45000 ) N ;
    - TAP_9 TAPCELL_ASAP7_75t_SL + FIXED ( 26080 40540 ) N ;
    - FILLER_9 FILLERxp5_ASAP7_75t_SL + PLACED ( 50486 45000 ) N ;
    - TAP_10 TAPCELL_ASAP7_75t_SL + FIXED ( 51080 40540 ) N ;
    - FILLER_10 FILLERxp5_ASAP7_75t_SL + PLACED ( 50540 45000 ) N ;
    - TAP_11 TAPCELL_ASAP7_75t_SL + FIXED ( 76080 40540 ) N ;
    - FILLER_11 FILLERxp5_ASAP7_75t_SL + PLACED ( 50594 45000 ) N ;
    - TAP_12 TAPCELL_ASAP7_75t_SL + FIXED ( 1080 40810 ) N ;
    - FILLER_12 FILLERxp5_ASAP7_75t_SL + PLACED ( 50648 45000 ) N ;
    - TAP_13 TAPCELL_ASAP7_75t_SL + FIXED ( 26080 40810 ) N ;
    - FILLER_13 FILLERxp5_ASAP7_75t_SL + PLACED ( 50702 45000 ) N ;
    - TAP_14 TAPCELL_ASAP7_75t_SL + FIXED ( 51080 40810 ) N ;
    - FILLER_14 FILLERxp5_ASAP7_75t_SL + PLACED ( 50756 45000 ) N ;
    - TAP_15 TAPCELL_ASAP7_75t_SL + FIXED ( 76080 40810 ) N ;
    - FILLER_15 FILLERxp5_ASAP7_75t_SL + PLACED ( 50810 45000 ) N ;
    - TAP_16 TAPCELL_ASAP7_75t_SL + FIXED ( 1080 41080 ) N ;
    - FILLER_16 FILLERxp5_ASAP7_75t_SL + PLACED ( 50864 45000 ) N ;
    - TAP_17 TAPCELL_ASAP7_75t_SL + FIXED ( 26080 41080 ) N ;
    - FILLER_17 FILLERxp5_ASAP7_75t_SL + PLACED ( 50918 45000 ) N ;
    - TAP_18 TAPCELL_ASAP7_75t_SL + FIXED ( 51080 41080 ) N ;
    - FILLER_18 FILLERxp5_ASAP7_75t_SL + PLACED ( 50972 45000 ) N ;
    - TAP_19 TAPCELL_ASAP7_75t_SL + FIXED ( 76080 41080 ) N ;
    - FILLER_19 FILLERxp5_ASAP7_75t_SL + PLACED ( 51026 45000 ) N ;
    - TAP_20 TAPCELL_ASAP7_75t_SL + FIXED ( 1080 41350 ) N ;
    - FILLER_20 FILLERxp5_ASAP7_75t_SL + PLACED ( 51080 45000 ) N ;
    - TAP_21 TAPCELL_ASAP7_75t_SL + FIXED ( 26080 41350 ) N ;
    - FILLER_21 FILLERxp5_ASAP7_75t_SL + PLACED ( 51134 45000 ) N ;
    - TAP_22 TAPCELL_ASAP7_75t_SL + FIXED ( 51080 41350 ) N ;
    - FILLER_22 FILLERxp5_ASAP7_75t_SL + PLACED ( 51188 45000 ) N ;
    - TAP_23 TAPCELL_ASAP7_75t_SL + FIXED ( 76080 41350 ) N ;
    - FILLER_23 FILLERxp5_ASAP7_75t_SL + PLACED ( 51242 45000 ) N ;
    - TAP_24 TAPCELL_ASAP7_75t_SL + FIXED ( 1080 41620 ) N ;
    - FILLER_24 FILLERxp5_ASAP7_75t_SL + PLACED ( 51296 45000 ) N ;
    - TAP_25 TAPCELL_ASAP7_75t_SL + FIXED ( 26080 41620 ) N ;
    - FILLER_25 FILLERxp5_ASAP7_75t_SL + PLACED ( 51350 45000 ) N ;
    - TAP_26 TAPCELL_ASAP7_75t_SL + FIXED ( 51080 41620 ) N ;
    - FILLER_26 FILLERxp5_ASAP7_75t_SL + PLACED ( 51404 45000 ) N ;
    - TAP_27 TAPCELL_ASAP7_75t_SL + FIXED ( 76080 41620 ) N ;
    - FILLER_27 FILLERxp5_ASAP7_75t_SL + PLACED ( 51458 45000 ) N ;
    - TAP_28 TAPCELL_ASAP7_75t_SL + FIXED ( 1080 41890 ) N ;
    - FILLER_28 FILLERxp5_ASAP7_75t_SL + PLACED ( 51512 45000 ) N ;
    - TAP_29 TAPCELL_ASAP7_75t_SL + FIXED ( 26080 41890 ) N ;
    - FILLER_29 FILLERxp5_ASAP7_75t_SL + PLACED ( 51566 45000 ) N ;
    - TAP_30 TAPCELL_ASAP7_75t_SL + FIXED ( 51080 41890 ) N ;
    - FILLER_30 FILLERxp5_ASAP7_75t_SL + PLACED ( 51620 45000 ) N ;
    - TAP_31 TAPCELL_ASAP7_75t_SL + FIXED ( 76080 41890 ) N ;
    - FILLER_31 FILLERxp5_ASAP7_75t_SL + PLACED ( 51674 45000 ) N ;
    - TAP_32 TAPCELL_ASAP7_75t_SL + FIXED ( 1080 42160 ) N ;
    - FILLER_32 FILLERxp5_ASAP7_75t_SL + PLACED ( 51728 45000 ) N ;
    - TAP_33 TAPCELL_ASAP7_75t_SL + FIXED ( 26080 42160 ) N ;
    - FILLER_33 FILLERxp5_ASAP7_75t_SL + PLACED ( 51782 45000 ) N ;
    - TAP_34 TAPCELL_ASAP7_75t_SL + FIXED ( 51080 42160 ) N ;
    - FILLER_34 FILLERxp5_ASAP7_75t_SL + PLACED ( 51836 45000 ) N ;
    - TAP_35 TAPCELL_ASAP7_75t_SL + FIXED ( 76080 42160 ) N ;
    - FILLER_35 FILLERxp5_ASAP7_75t_SL + PLACED ( 51890 45000 ) N ;
    - TAP_36 TAPCELL_ASAP7_75t_SL + FIXED ( 1080 42430 ) N ;
    - FILLER_36 FILLERxp5_ASAP7_75t_SL + PLACED ( 51944 45000 ) N ;
    - TAP_37 TAPCELL_ASAP7_75t_SL + FIXED ( 26080 42430 ) N ;
    - FILLER_37 FILLERxp5_ASAP7_75t_SL + PLACED ( 51998 45000 ) N ;
    - TAP_38 TAPCELL_ASAP7_75t_SL + FIXED ( 51080 42430 ) N ;
    - FILLER_38 FILLERxp5_ASAP7_75t_SL + PLACED ( 52052 45000 ) N ;
    - TAP_39 TAPCELL_ASAP7_75t_SL + FIXED ( 76080 42430 ) N ;
    - FILLER_39 FILLERxp5_ASAP7_75t_SL + PLACED ( 52106 45000 ) N ;
    - TAP_40 TAPCELL_ASAP7_75t_SL + FIXED ( 1080 42700 ) N ;
    - FILLER_40 FILLERxp5_ASAP7_75t_SL + PLACED ( 52160 45000 ) N ;
    - TAP_41 TAPCELL_ASAP7_75t_SL + FIXED ( 26080 42700 ) N ;
    - FILLER_41 FILLERxp5_ASAP7_75t_SL + PLACED ( 52214 45000 ) N ;
    - TAP_42 TAPCELL_ASAP7_75t_SL + FIXED ( 51080 42700 ) N ;
    - FILLER_42 FILLERxp5_ASAP7_75t_SL + PLACED ( 52268 45000 ) N ;
    - TAP_43 TAPCELL_ASAP7_75t_SL + FIXED ( 76080 42700 ) N ;
    - FILLER_43 FILLERxp5_ASAP7_75t_SL + PLACED ( 52322 45000 ) N ;
    - TAP_44 TAPCELL_ASAP7_75t_SL + FIXED ( 1080 42970 ) N ;
    - FILLER_44 FILLERxp5_ASAP7_75t_SL + PLACED ( 52376 45000 ) N ;
    - TAP_45 TAPCELL_ASAP7_75t_SL + FIXED ( 26080 42970 ) N ;
    - FILLER_45 FILLERxp5_ASAP7_75t_SL + PLACED ( 52430 45000 ) N ;
    - TAP_46 TAPCELL_ASAP7_75t_SL + FIXED ( 51080 42970 ) N ;
    - FILLER_46 FILLERxp5_ASAP7_75t_SL + PLACED ( 52484 45000 ) N ;
    - TAP_47 TAPCELL_ASAP7_75t_SL + FIXED ( 76080 42970 ) N ;
    - FILLER_47 FILLERxp5_ASAP7_75t_SL + PLACED ( 52538 45000 ) N ;
    - TAP_48 TAPCELL_ASAP7_75t_SL + FIXED ( 1080 43240 ) N ;
    - FILLER_48 FILLERxp5_ASAP7_75t_SL + PLACED ( 52592 45000 ) N ;
    - TAP_49 TAPCELL_ASAP7_75t_SL + FIXED ( 26080 43240 ) N ;
    - FILLER_49 FILLERxp5_ASAP7_75t_SL + PLACED ( 52646 45000 ) N ;
    - TAP_50 TAPCELL_ASAP7_75t_SL + FIXED ( 51080 43240 ) N ;
    - FILLER_50 FILLERxp5_ASAP7_75t_SL + PLACED ( 52700 45000 ) N ;
    - TAP_51 TAPCELL_ASAP7_75t_SL + FIXED ( 76080 43240 ) N ;
    - FILLER_51 FILLERxp5_ASAP7_75t_SL + PLACED ( 52754 45000 ) N ;
    - TAP_52 TAPCELL_ASAP7_75t_SL + FIXED ( 1080 43510 ) N ;
    - FILLER_52 FILLERxp5_ASAP7_75t_SL + PLACED ( 52808 45000 ) N ;
    - TAP_53 TAPCELL_ASAP7_75t_SL + FIXED ( 26080 43510 ) N ;
    - FILLER_53 FILLERxp5_ASAP7_75t_SL + PLACED ( 52862 45000 ) N ;
    - TAP_54 TAPCELL_ASAP7_75t_SL + FIXED ( 51080 43510 ) N ;
    - FILLER_54 FILLERxp5_ASAP7_75t_SL + PLACED ( 52916 45000 ) N ;
    - TAP_55 TAPCELL_ASAP7_75t_SL + FIXED ( 76080 43510 ) N ;
    - FILLER_55 FILLERxp5_ASAP7_75t_SL + PLACED ( 52970 45000 ) N ;
    - TAP_56 TAPCELL_ASAP7_75t_SL + FIXED ( 1080 43780 ) N ;
    - FILLER_56 FILLERxp5_ASAP7_75t_SL + PLACED ( 53024 45000 ) N ;
    - TAP_57 TAPCELL_ASAP7_75t_SL + FIXED ( 26080 43780 ) N ;
    - FILLER_57 FILLERxp5_ASAP7_75t_SL + PLACED ( 53078 45000 ) N ;
    - TAP_58 TAPCELL_ASAP7_75t_SL + FIXED ( 51080 43780 ) N ;
    - FILLER_58 FILLERxp5_ASAP7_75t_SL + PLACED ( 53132 45000 ) N ;
    - TAP_59 TAPCELL_ASAP7_75t_SL + FIXED ( 76080 43780 ) N ;
    - FILLER_59 FILLERxp5_ASAP7_75t_SL + PLACED ( 53186 45000 ) N ;
END COMPONENTS
END DESIGN
