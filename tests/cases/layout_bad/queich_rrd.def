# Written by make_def.py in this folder.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN queich_rrd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 467856 162000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 4320 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 4590 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 4860 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 5130 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 5400 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 5670 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 5940 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1080 6210 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1080 6480 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1080 6750 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1080 7020 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1080 7290 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 1080 7560 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 1080 7830 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 1080 8100 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 1080 8370 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 1080 8640 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 1080 8910 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 1080 9180 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 1080 9450 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 1080 9720 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 1080 9990 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 1080 10260 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 1080 10530 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 1080 10800 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 1080 11070 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 1080 11340 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 1080 11610 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 1080 11880 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 1080 12150 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 1080 12420 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 1080 12690 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 1080 12960 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 1080 13230 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 1080 13500 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 1080 13770 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 1080 14040 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 1080 14310 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 1080 14580 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 1080 14850 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 1080 15120 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 1080 15390 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 1080 15660 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 1080 15930 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 1080 16200 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 1080 16470 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 1080 16740 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 1080 17010 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 1080 17280 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 1080 17550 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 1080 17820 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 1080 18090 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 1080 18360 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 1080 18630 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 1080 18900 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 1080 19170 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 1080 19440 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 1080 19710 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 1080 19980 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 1080 20250 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 1080 20520 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 1080 20790 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 1080 21060 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 1080 21330 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 1080 21600 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 1080 21870 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 1080 22140 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 1080 22410 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 1080 22680 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 1080 22950 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 1080 23220 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 1080 23490 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 1080 23760 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 1080 24030 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 1080 24300 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 1080 24570 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 1080 24840 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 1080 25110 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 1080 25380 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 1080 25650 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 1080 25920 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 1080 26190 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 1080 26460 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 1080 26730 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 1080 27000 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 1080 27270 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 1080 27540 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 1080 27810 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 1080 28080 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 1080 28350 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 1080 28620 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 1080 28890 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 1080 29160 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 1080 29430 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 1080 29700 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_107 asap7sc7p5t 1080 29970 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_108 asap7sc7p5t 1080 30240 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_109 asap7sc7p5t 1080 30510 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_110 asap7sc7p5t 1080 30780 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_111 asap7sc7p5t 1080 31050 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_112 asap7sc7p5t 1080 31320 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_113 asap7sc7p5t 1080 31590 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_114 asap7sc7p5t 1080 31860 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_115 asap7sc7p5t 1080 32130 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_116 asap7sc7p5t 1080 32400 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_117 asap7sc7p5t 1080 32670 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_118 asap7sc7p5t 1080 32940 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_119 asap7sc7p5t 1080 33210 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_120 asap7sc7p5t 1080 33480 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_121 asap7sc7p5t 1080 33750 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_122 asap7sc7p5t 1080 34020 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_123 asap7sc7p5t 1080 34290 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_124 asap7sc7p5t 1080 34560 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_125 asap7sc7p5t 1080 34830 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_126 asap7sc7p5t 1080 35100 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_127 asap7sc7p5t 1080 35370 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_128 asap7sc7p5t 1080 35640 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_129 asap7sc7p5t 1080 35910 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_130 asap7sc7p5t 1080 36180 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_131 asap7sc7p5t 1080 36450 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_132 asap7sc7p5t 1080 36720 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_133 asap7sc7p5t 1080 36990 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_134 asap7sc7p5t 1080 37260 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_135 asap7sc7p5t 1080 37530 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_136 asap7sc7p5t 1080 37800 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_137 asap7sc7p5t 1080 38070 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_138 asap7sc7p5t 1080 38340 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_139 asap7sc7p5t 1080 38610 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_140 asap7sc7p5t 1080 38880 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_141 asap7sc7p5t 1080 39150 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_142 asap7sc7p5t 1080 39420 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_143 asap7sc7p5t 1080 39690 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_144 asap7sc7p5t 1080 39960 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_145 asap7sc7p5t 1080 40230 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_146 asap7sc7p5t 1080 40500 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_147 asap7sc7p5t 1080 40770 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_148 asap7sc7p5t 1080 41040 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_149 asap7sc7p5t 1080 41310 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_150 asap7sc7p5t 1080 41580 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_151 asap7sc7p5t 1080 41850 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_152 asap7sc7p5t 1080 42120 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_153 asap7sc7p5t 1080 42390 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_154 asap7sc7p5t 1080 42660 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_155 asap7sc7p5t 1080 42930 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_156 asap7sc7p5t 1080 43200 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_157 asap7sc7p5t 1080 43470 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_158 asap7sc7p5t 1080 43740 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_159 asap7sc7p5t 1080 44010 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_160 asap7sc7p5t 1080 44280 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_161 asap7sc7p5t 1080 44550 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_162 asap7sc7p5t 1080 44820 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_163 asap7sc7p5t 1080 45090 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_164 asap7sc7p5t 1080 45360 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_165 asap7sc7p5t 1080 45630 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_166 asap7sc7p5t 1080 45900 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_167 asap7sc7p5t 1080 46170 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_168 asap7sc7p5t 1080 46440 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_169 asap7sc7p5t 1080 46710 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_170 asap7sc7p5t 1080 46980 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_171 asap7sc7p5t 1080 47250 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_172 asap7sc7p5t 1080 47520 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_173 asap7sc7p5t 1080 47790 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_174 asap7sc7p5t 1080 48060 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_175 asap7sc7p5t 1080 48330 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_176 asap7sc7p5t 1080 48600 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_177 asap7sc7p5t 1080 48870 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_178 asap7sc7p5t 1080 49140 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_179 asap7sc7p5t 1080 49410 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_180 asap7sc7p5t 1080 49680 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_181 asap7sc7p5t 1080 49950 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_182 asap7sc7p5t 1080 50220 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_183 asap7sc7p5t 1080 50490 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_184 asap7sc7p5t 1080 50760 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_185 asap7sc7p5t 1080 51030 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_186 asap7sc7p5t 1080 51300 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_187 asap7sc7p5t 1080 51570 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_188 asap7sc7p5t 1080 51840 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_189 asap7sc7p5t 1080 52110 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_190 asap7sc7p5t 1080 52380 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_191 asap7sc7p5t 1080 52650 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_192 asap7sc7p5t 1080 52920 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_193 asap7sc7p5t 1080 53190 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_194 asap7sc7p5t 1080 53460 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_195 asap7sc7p5t 1080 53730 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_196 asap7sc7p5t 1080 54000 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_197 asap7sc7p5t 1080 54270 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_198 asap7sc7p5t 1080 54540 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_199 asap7sc7p5t 1080 54810 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_200 asap7sc7p5t 1080 55080 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_201 asap7sc7p5t 1080 55350 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_202 asap7sc7p5t 1080 55620 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_203 asap7sc7p5t 1080 55890 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_204 asap7sc7p5t 1080 56160 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_205 asap7sc7p5t 1080 56430 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_206 asap7sc7p5t 1080 56700 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_207 asap7sc7p5t 1080 56970 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_208 asap7sc7p5t 1080 57240 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_209 asap7sc7p5t 1080 57510 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_210 asap7sc7p5t 1080 57780 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_211 asap7sc7p5t 1080 58050 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_212 asap7sc7p5t 1080 58320 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_213 asap7sc7p5t 1080 58590 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_214 asap7sc7p5t 1080 58860 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_215 asap7sc7p5t 1080 59130 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_216 asap7sc7p5t 1080 59400 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_217 asap7sc7p5t 1080 59670 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_218 asap7sc7p5t 1080 59940 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_219 asap7sc7p5t 1080 60210 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_220 asap7sc7p5t 1080 60480 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_221 asap7sc7p5t 1080 60750 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_222 asap7sc7p5t 1080 61020 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_223 asap7sc7p5t 1080 61290 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_224 asap7sc7p5t 1080 61560 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_225 asap7sc7p5t 1080 61830 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_226 asap7sc7p5t 1080 62100 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_227 asap7sc7p5t 1080 62370 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_228 asap7sc7p5t 1080 62640 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_229 asap7sc7p5t 1080 62910 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_230 asap7sc7p5t 1080 63180 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_231 asap7sc7p5t 1080 63450 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_232 asap7sc7p5t 1080 63720 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_233 asap7sc7p5t 1080 63990 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_234 asap7sc7p5t 1080 64260 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_235 asap7sc7p5t 1080 64530 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_236 asap7sc7p5t 1080 64800 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_237 asap7sc7p5t 1080 65070 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_238 asap7sc7p5t 1080 65340 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_239 asap7sc7p5t 1080 65610 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_240 asap7sc7p5t 1080 65880 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_241 asap7sc7p5t 1080 66150 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_242 asap7sc7p5t 1080 66420 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_243 asap7sc7p5t 1080 66690 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_244 asap7sc7p5t 1080 66960 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_245 asap7sc7p5t 1080 67230 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_246 asap7sc7p5t 1080 67500 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_247 asap7sc7p5t 1080 67770 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_248 asap7sc7p5t 1080 68040 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_249 asap7sc7p5t 1080 68310 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_250 asap7sc7p5t 1080 68580 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_251 asap7sc7p5t 1080 68850 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_252 asap7sc7p5t 1080 69120 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_253 asap7sc7p5t 1080 69390 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_254 asap7sc7p5t 1080 69660 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_255 asap7sc7p5t 1080 69930 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_256 asap7sc7p5t 1080 70200 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_257 asap7sc7p5t 1080 70470 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_258 asap7sc7p5t 1080 70740 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_259 asap7sc7p5t 1080 71010 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_260 asap7sc7p5t 1080 71280 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_261 asap7sc7p5t 1080 71550 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_262 asap7sc7p5t 1080 71820 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_263 asap7sc7p5t 1080 72090 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_264 asap7sc7p5t 1080 72360 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_265 asap7sc7p5t 1080 72630 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_266 asap7sc7p5t 1080 72900 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_267 asap7sc7p5t 1080 73170 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_268 asap7sc7p5t 1080 73440 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_269 asap7sc7p5t 1080 73710 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_270 asap7sc7p5t 1080 73980 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_271 asap7sc7p5t 1080 74250 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_272 asap7sc7p5t 1080 74520 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_273 asap7sc7p5t 1080 74790 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_274 asap7sc7p5t 1080 75060 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_275 asap7sc7p5t 1080 75330 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_276 asap7sc7p5t 1080 75600 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_277 asap7sc7p5t 1080 75870 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_278 asap7sc7p5t 1080 76140 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_279 asap7sc7p5t 1080 76410 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_280 asap7sc7p5t 1080 76680 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_281 asap7sc7p5t 1080 76950 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_282 asap7sc7p5t 1080 77220 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_283 asap7sc7p5t 1080 77490 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_284 asap7sc7p5t 1080 77760 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_285 asap7sc7p5t 1080 78030 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_286 asap7sc7p5t 1080 78300 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_287 asap7sc7p5t 1080 78570 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_288 asap7sc7p5t 1080 78840 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_289 asap7sc7p5t 1080 79110 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_290 asap7sc7p5t 1080 79380 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_291 asap7sc7p5t 1080 79650 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_292 asap7sc7p5t 1080 79920 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_293 asap7sc7p5t 1080 80190 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_294 asap7sc7p5t 1080 80460 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_295 asap7sc7p5t 1080 80730 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_296 asap7sc7p5t 1080 81000 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_297 asap7sc7p5t 1080 81270 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_298 asap7sc7p5t 1080 81540 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_299 asap7sc7p5t 1080 81810 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_300 asap7sc7p5t 1080 82080 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_301 asap7sc7p5t 1080 82350 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_302 asap7sc7p5t 1080 82620 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_303 asap7sc7p5t 1080 82890 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_304 asap7sc7p5t 1080 83160 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_305 asap7sc7p5t 1080 83430 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_306 asap7sc7p5t 1080 83700 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_307 asap7sc7p5t 1080 83970 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_308 asap7sc7p5t 1080 84240 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_309 asap7sc7p5t 1080 84510 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_310 asap7sc7p5t 1080 84780 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_311 asap7sc7p5t 1080 85050 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_312 asap7sc7p5t 1080 85320 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_313 asap7sc7p5t 1080 85590 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_314 asap7sc7p5t 1080 85860 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_315 asap7sc7p5t 1080 86130 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_316 asap7sc7p5t 1080 86400 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_317 asap7sc7p5t 1080 86670 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_318 asap7sc7p5t 1080 86940 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_319 asap7sc7p5t 1080 87210 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_320 asap7sc7p5t 1080 87480 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_321 asap7sc7p5t 1080 87750 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_322 asap7sc7p5t 1080 88020 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_323 asap7sc7p5t 1080 88290 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_324 asap7sc7p5t 1080 88560 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_325 asap7sc7p5t 1080 88830 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_326 asap7sc7p5t 1080 89100 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_327 asap7sc7p5t 1080 89370 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_328 asap7sc7p5t 1080 89640 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_329 asap7sc7p5t 1080 89910 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_330 asap7sc7p5t 1080 90180 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_331 asap7sc7p5t 1080 90450 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_332 asap7sc7p5t 1080 90720 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_333 asap7sc7p5t 1080 90990 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_334 asap7sc7p5t 1080 91260 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_335 asap7sc7p5t 1080 91530 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_336 asap7sc7p5t 1080 91800 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_337 asap7sc7p5t 1080 92070 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_338 asap7sc7p5t 1080 92340 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_339 asap7sc7p5t 1080 92610 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_340 asap7sc7p5t 1080 92880 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_341 asap7sc7p5t 1080 93150 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_342 asap7sc7p5t 1080 93420 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_343 asap7sc7p5t 1080 93690 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_344 asap7sc7p5t 1080 93960 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_345 asap7sc7p5t 1080 94230 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_346 asap7sc7p5t 1080 94500 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_347 asap7sc7p5t 1080 94770 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_348 asap7sc7p5t 1080 95040 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_349 asap7sc7p5t 1080 95310 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_350 asap7sc7p5t 1080 95580 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_351 asap7sc7p5t 1080 95850 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_352 asap7sc7p5t 1080 96120 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_353 asap7sc7p5t 1080 96390 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_354 asap7sc7p5t 1080 96660 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_355 asap7sc7p5t 1080 96930 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_356 asap7sc7p5t 1080 97200 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_357 asap7sc7p5t 1080 97470 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_358 asap7sc7p5t 1080 97740 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_359 asap7sc7p5t 1080 98010 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_360 asap7sc7p5t 1080 98280 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_361 asap7sc7p5t 1080 98550 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_362 asap7sc7p5t 1080 98820 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_363 asap7sc7p5t 1080 99090 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_364 asap7sc7p5t 1080 99360 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_365 asap7sc7p5t 1080 99630 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_366 asap7sc7p5t 1080 99900 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_367 asap7sc7p5t 1080 100170 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_368 asap7sc7p5t 1080 100440 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_369 asap7sc7p5t 1080 100710 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_370 asap7sc7p5t 1080 100980 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_371 asap7sc7p5t 1080 101250 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_372 asap7sc7p5t 1080 101520 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_373 asap7sc7p5t 1080 101790 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_374 asap7sc7p5t 1080 102060 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_375 asap7sc7p5t 1080 102330 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_376 asap7sc7p5t 1080 102600 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_377 asap7sc7p5t 1080 102870 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_378 asap7sc7p5t 1080 103140 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_379 asap7sc7p5t 1080 103410 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_380 asap7sc7p5t 1080 103680 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_381 asap7sc7p5t 1080 103950 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_382 asap7sc7p5t 1080 104220 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_383 asap7sc7p5t 1080 104490 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_384 asap7sc7p5t 1080 104760 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_385 asap7sc7p5t 1080 105030 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_386 asap7sc7p5t 1080 105300 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_387 asap7sc7p5t 1080 105570 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_388 asap7sc7p5t 1080 105840 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_389 asap7sc7p5t 1080 106110 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_390 asap7sc7p5t 1080 106380 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_391 asap7sc7p5t 1080 106650 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_392 asap7sc7p5t 1080 106920 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_393 asap7sc7p5t 1080 107190 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_394 asap7sc7p5t 1080 107460 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_395 asap7sc7p5t 1080 107730 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_396 asap7sc7p5t 1080 108000 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_397 asap7sc7p5t 1080 108270 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_398 asap7sc7p5t 1080 108540 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_399 asap7sc7p5t 1080 108810 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_400 asap7sc7p5t 1080 109080 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_401 asap7sc7p5t 1080 109350 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_402 asap7sc7p5t 1080 109620 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_403 asap7sc7p5t 1080 109890 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_404 asap7sc7p5t 1080 110160 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_405 asap7sc7p5t 1080 110430 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_406 asap7sc7p5t 1080 110700 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_407 asap7sc7p5t 1080 110970 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_408 asap7sc7p5t 1080 111240 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_409 asap7sc7p5t 1080 111510 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_410 asap7sc7p5t 1080 111780 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_411 asap7sc7p5t 1080 112050 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_412 asap7sc7p5t 1080 112320 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_413 asap7sc7p5t 1080 112590 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_414 asap7sc7p5t 1080 112860 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_415 asap7sc7p5t 1080 113130 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_416 asap7sc7p5t 1080 113400 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_417 asap7sc7p5t 1080 113670 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_418 asap7sc7p5t 1080 113940 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_419 asap7sc7p5t 1080 114210 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_420 asap7sc7p5t 1080 114480 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_421 asap7sc7p5t 1080 114750 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_422 asap7sc7p5t 1080 115020 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_423 asap7sc7p5t 1080 115290 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_424 asap7sc7p5t 1080 115560 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_425 asap7sc7p5t 1080 115830 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_426 asap7sc7p5t 1080 116100 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_427 asap7sc7p5t 1080 116370 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_428 asap7sc7p5t 1080 116640 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_429 asap7sc7p5t 1080 116910 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_430 asap7sc7p5t 1080 117180 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_431 asap7sc7p5t 1080 117450 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_432 asap7sc7p5t 1080 117720 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_433 asap7sc7p5t 1080 117990 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_434 asap7sc7p5t 1080 118260 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_435 asap7sc7p5t 1080 118530 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_436 asap7sc7p5t 1080 118800 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_437 asap7sc7p5t 1080 119070 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_438 asap7sc7p5t 1080 119340 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_439 asap7sc7p5t 1080 119610 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_440 asap7sc7p5t 1080 119880 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_441 asap7sc7p5t 1080 120150 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_442 asap7sc7p5t 1080 120420 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_443 asap7sc7p5t 1080 120690 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_444 asap7sc7p5t 1080 120960 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_445 asap7sc7p5t 1080 121230 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_446 asap7sc7p5t 1080 121500 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_447 asap7sc7p5t 1080 121770 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_448 asap7sc7p5t 1080 122040 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_449 asap7sc7p5t 1080 122310 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_450 asap7sc7p5t 1080 122580 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_451 asap7sc7p5t 1080 122850 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_452 asap7sc7p5t 1080 123120 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_453 asap7sc7p5t 1080 123390 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_454 asap7sc7p5t 1080 123660 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_455 asap7sc7p5t 1080 123930 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_456 asap7sc7p5t 1080 124200 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_457 asap7sc7p5t 1080 124470 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_458 asap7sc7p5t 1080 124740 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_459 asap7sc7p5t 1080 125010 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_460 asap7sc7p5t 1080 125280 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_461 asap7sc7p5t 1080 125550 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_462 asap7sc7p5t 1080 125820 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_463 asap7sc7p5t 1080 126090 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_464 asap7sc7p5t 1080 126360 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_465 asap7sc7p5t 1080 126630 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_466 asap7sc7p5t 1080 126900 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_467 asap7sc7p5t 1080 127170 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_468 asap7sc7p5t 1080 127440 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_469 asap7sc7p5t 1080 127710 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_470 asap7sc7p5t 1080 127980 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_471 asap7sc7p5t 1080 128250 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_472 asap7sc7p5t 1080 128520 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_473 asap7sc7p5t 1080 128790 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_474 asap7sc7p5t 1080 129060 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_475 asap7sc7p5t 1080 129330 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_476 asap7sc7p5t 1080 129600 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_477 asap7sc7p5t 1080 129870 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_478 asap7sc7p5t 1080 130140 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_479 asap7sc7p5t 1080 130410 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_480 asap7sc7p5t 1080 130680 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_481 asap7sc7p5t 1080 130950 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_482 asap7sc7p5t 1080 131220 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_483 asap7sc7p5t 1080 131490 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_484 asap7sc7p5t 1080 131760 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_485 asap7sc7p5t 1080 132030 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_486 asap7sc7p5t 1080 132300 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_487 asap7sc7p5t 1080 132570 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_488 asap7sc7p5t 1080 132840 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_489 asap7sc7p5t 1080 133110 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_490 asap7sc7p5t 1080 133380 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_491 asap7sc7p5t 1080 133650 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_492 asap7sc7p5t 1080 133920 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_493 asap7sc7p5t 1080 134190 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_494 asap7sc7p5t 1080 134460 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_495 asap7sc7p5t 1080 134730 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_496 asap7sc7p5t 1080 135000 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_497 asap7sc7p5t 1080 135270 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_498 asap7sc7p5t 1080 135540 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_499 asap7sc7p5t 1080 135810 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_500 asap7sc7p5t 1080 136080 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_501 asap7sc7p5t 1080 136350 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_502 asap7sc7p5t 1080 136620 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_503 asap7sc7p5t 1080 136890 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_504 asap7sc7p5t 1080 137160 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_505 asap7sc7p5t 1080 137430 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_506 asap7sc7p5t 1080 137700 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_507 asap7sc7p5t 1080 137970 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_508 asap7sc7p5t 1080 138240 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_509 asap7sc7p5t 1080 138510 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_510 asap7sc7p5t 1080 138780 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_511 asap7sc7p5t 1080 139050 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_512 asap7sc7p5t 1080 139320 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_513 asap7sc7p5t 1080 139590 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_514 asap7sc7p5t 1080 139860 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_515 asap7sc7p5t 1080 140130 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_516 asap7sc7p5t 1080 140400 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_517 asap7sc7p5t 1080 140670 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_518 asap7sc7p5t 1080 140940 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_519 asap7sc7p5t 1080 141210 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_520 asap7sc7p5t 1080 141480 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_521 asap7sc7p5t 1080 141750 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_522 asap7sc7p5t 1080 142020 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_523 asap7sc7p5t 1080 142290 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_524 asap7sc7p5t 1080 142560 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_525 asap7sc7p5t 1080 142830 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_526 asap7sc7p5t 1080 143100 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_527 asap7sc7p5t 1080 143370 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_528 asap7sc7p5t 1080 143640 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_529 asap7sc7p5t 1080 143910 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_530 asap7sc7p5t 1080 144180 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_531 asap7sc7p5t 1080 144450 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_532 asap7sc7p5t 1080 144720 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_533 asap7sc7p5t 1080 144990 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_534 asap7sc7p5t 1080 145260 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_535 asap7sc7p5t 1080 145530 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_536 asap7sc7p5t 1080 145800 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_537 asap7sc7p5t 1080 146070 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_538 asap7sc7p5t 1080 146340 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_539 asap7sc7p5t 1080 146610 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_540 asap7sc7p5t 1080 146880 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_541 asap7sc7p5t 1080 147150 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_542 asap7sc7p5t 1080 147420 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_543 asap7sc7p5t 1080 147690 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_544 asap7sc7p5t 1080 147960 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_545 asap7sc7p5t 1080 148230 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_546 asap7sc7p5t 1080 148500 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_547 asap7sc7p5t 1080 148770 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_548 asap7sc7p5t 1080 149040 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_549 asap7sc7p5t 1080 149310 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_550 asap7sc7p5t 1080 149580 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_551 asap7sc7p5t 1080 149850 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_552 asap7sc7p5t 1080 150120 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_553 asap7sc7p5t 1080 150390 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_554 asap7sc7p5t 1080 150660 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_555 asap7sc7p5t 1080 150930 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_556 asap7sc7p5t 1080 151200 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_557 asap7sc7p5t 1080 151470 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_558 asap7sc7p5t 1080 151740 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_559 asap7sc7p5t 1080 152010 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_560 asap7sc7p5t 1080 152280 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_561 asap7sc7p5t 1080 152550 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_562 asap7sc7p5t 1080 152820 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_563 asap7sc7p5t 1080 153090 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_564 asap7sc7p5t 1080 153360 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_565 asap7sc7p5t 1080 153630 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_566 asap7sc7p5t 1080 153900 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_567 asap7sc7p5t 1080 154170 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_568 asap7sc7p5t 1080 154440 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_569 asap7sc7p5t 1080 154710 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_570 asap7sc7p5t 1080 154980 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_571 asap7sc7p5t 1080 155250 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_572 asap7sc7p5t 1080 155520 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_573 asap7sc7p5t 1080 155790 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_574 asap7sc7p5t 1080 156060 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_575 asap7sc7p5t 1080 156330 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_576 asap7sc7p5t 1080 156600 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_577 asap7sc7p5t 1080 156870 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_578 asap7sc7p5t 1080 157140 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_579 asap7sc7p5t 1080 157410 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_580 asap7sc7p5t 1080 157680 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_581 asap7sc7p5t 1080 157950 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_582 asap7sc7p5t 1080 158220 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_583 asap7sc7p5t 1080 158490 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_584 asap7sc7p5t 1080 158760 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_585 asap7sc7p5t 1080 159030 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_586 asap7sc7p5t 1080 159300 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_587 asap7sc7p5t 1080 159570 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_588 asap7sc7p5t 1080 159840 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_589 asap7sc7p5t 1080 160110 FS DO 8624 BY 1 STEP 54 0 ;
ROW ROW_590 asap7sc7p5t 1080 160380 N DO 8624 BY 1 STEP 54 0 ;
ROW ROW_591 asap7sc7p5t 1080 160650 FS DO 8624 BY 1 STEP 54 0 ;
COMPONENTS 25 ;
    - u_redirector_0 rrd_redirector + FIXED ( 14000 4320 ) N ;
    - u_redirector_1 rrd_redirector + FIXED ( 126000 4320 ) N ;
    - u_redirector_2 rrd_redirector + FIXED ( 246000 4320 ) N ;
    - u_redirector_3 rrd_redirector + FIXED ( 357000 4320 ) N ;
    - u_ordering rrd_ordering + FIXED ( 145152 66960 ) N ;
    - top_cell_0 INVx1_ASAP7_75t_R + PLACED ( 20000 100000 ) N ;
    - top_cell_1 INVx1_ASAP7_75t_R + PLACED ( 21000 100000 ) N ;
    - top_cell_2 INVx1_ASAP7_75t_R + PLACED ( 22000 100000 ) N ;
    - top_cell_3 INVx1_ASAP7_75t_R + PLACED ( 23000 100000 ) N ;
    - top_cell_4 INVx1_ASAP7_75t_R + PLACED ( 24000 100000 ) N ;
    - top_cell_5 INVx1_ASAP7_75t_R + PLACED ( 25000 100000 ) N ;
    - top_cell_6 INVx1_ASAP7_75t_R + PLACED ( 26000 100000 ) N ;
    - top_cell_7 INVx1_ASAP7_75t_R + PLACED ( 27000 100000 ) N ;
    - top_cell_8 INVx1_ASAP7_75t_R + PLACED ( 28000 100000 ) N ;
    - top_cell_9 INVx1_ASAP7_75t_R + PLACED ( 29000 100000 ) N ;
    - top_cell_10 INVx1_ASAP7_75t_R + PLACED ( 30000 100000 ) N ;
    - top_cell_11 INVx1_ASAP7_75t_R + PLACED ( 31000 100000 ) N ;
    - top_cell_12 INVx1_ASAP7_75t_R + PLACED ( 32000 100000 ) N ;
    - top_cell_13 INVx1_ASAP7_75t_R + PLACED ( 33000 100000 ) N ;
    - top_cell_14 INVx1_ASAP7_75t_R + PLACED ( 34000 100000 ) N ;
    - top_cell_15 INVx1_ASAP7_75t_R + PLACED ( 35000 100000 ) N ;
    - top_cell_16 INVx1_ASAP7_75t_R + PLACED ( 36000 100000 ) N ;
    - top_cell_17 INVx1_ASAP7_75t_R + PLACED ( 37000 100000 ) N ;
    - top_cell_18 INVx1_ASAP7_75t_R + PLACED ( 38000 100000 ) N ;
    - top_cell_19 INVx1_ASAP7_75t_R + PLACED ( 39000 100000 ) N ;
END COMPONENTS
END DESIGN
