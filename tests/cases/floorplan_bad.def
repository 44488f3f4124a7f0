VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN edrx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3000000 2000000 ) ;
ROW ROW_0 unithd 10120 10880 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 10120 13600 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_2 unithd 10120 16320 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_3 unithd 10120 19040 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_4 unithd 10120 21760 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_5 unithd 10120 24480 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_6 unithd 10120 27200 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_7 unithd 10120 29920 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_8 unithd 10120 32640 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_9 unithd 10120 35360 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_10 unithd 10120 38080 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_11 unithd 10120 40800 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_12 unithd 10120 43520 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_13 unithd 10120 46240 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_14 unithd 10120 48960 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_15 unithd 10120 51680 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_16 unithd 10120 54400 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_17 unithd 10120 57120 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_18 unithd 10120 59840 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_19 unithd 10120 62560 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_20 unithd 10120 65280 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_21 unithd 10120 68000 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_22 unithd 10120 70720 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_23 unithd 10120 73440 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_24 unithd 10120 76160 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_25 unithd 10120 78880 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_26 unithd 10120 81600 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_27 unithd 10120 84320 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_28 unithd 10120 87040 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_29 unithd 10120 89760 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_30 unithd 10120 92480 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_31 unithd 10120 95200 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_32 unithd 10120 97920 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_33 unithd 10120 100640 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_34 unithd 10120 103360 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_35 unithd 10120 106080 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_36 unithd 10120 108800 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_37 unithd 10120 111520 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_38 unithd 10120 114240 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_39 unithd 10120 116960 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_40 unithd 10120 119680 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_41 unithd 10120 122400 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_42 unithd 10120 125120 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_43 unithd 10120 127840 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_44 unithd 10120 130560 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_45 unithd 10120 133280 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_46 unithd 10120 136000 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_47 unithd 10120 138720 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_48 unithd 10120 141440 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_49 unithd 10120 144160 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_50 unithd 10120 146880 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_51 unithd 10120 149600 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_52 unithd 10120 152320 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_53 unithd 10120 155040 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_54 unithd 10120 157760 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_55 unithd 10120 160480 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_56 unithd 10120 163200 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_57 unithd 10120 165920 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_58 unithd 10120 168640 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_59 unithd 10120 171360 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_60 unithd 10120 174080 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_61 unithd 10120 176800 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_62 unithd 10120 179520 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_63 unithd 10120 182240 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_64 unithd 10120 184960 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_65 unithd 10120 187680 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_66 unithd 10120 190400 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_67 unithd 10120 193120 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_68 unithd 10120 195840 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_69 unithd 10120 198560 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_70 unithd 10120 201280 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_71 unithd 10120 204000 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_72 unithd 10120 206720 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_73 unithd 10120 209440 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_74 unithd 10120 212160 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_75 unithd 10120 214880 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_76 unithd 10120 217600 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_77 unithd 10120 220320 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_78 unithd 10120 223040 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_79 unithd 10120 225760 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_80 unithd 10120 228480 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_81 unithd 10120 231200 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_82 unithd 10120 233920 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_83 unithd 10120 236640 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_84 unithd 10120 239360 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_85 unithd 10120 242080 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_86 unithd 10120 244800 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_87 unithd 10120 247520 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_88 unithd 10120 250240 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_89 unithd 10120 252960 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_90 unithd 10120 255680 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_91 unithd 10120 258400 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_92 unithd 10120 261120 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_93 unithd 10120 263840 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_94 unithd 10120 266560 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_95 unithd 10120 269280 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_96 unithd 10120 272000 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_97 unithd 10120 274720 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_98 unithd 10120 277440 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_99 unithd 10120 280160 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_100 unithd 10120 282880 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_101 unithd 10120 285600 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_102 unithd 10120 288320 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_103 unithd 10120 291040 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_104 unithd 10120 293760 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_105 unithd 10120 296480 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_106 unithd 10120 299200 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_107 unithd 10120 301920 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_108 unithd 10120 304640 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_109 unithd 10120 307360 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_110 unithd 10120 310080 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_111 unithd 10120 312800 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_112 unithd 10120 315520 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_113 unithd 10120 318240 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_114 unithd 10120 320960 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_115 unithd 10120 323680 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_116 unithd 10120 326400 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_117 unithd 10120 329120 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_118 unithd 10120 331840 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_119 unithd 10120 334560 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_120 unithd 10120 337280 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_121 unithd 10120 340000 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_122 unithd 10120 342720 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_123 unithd 10120 345440 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_124 unithd 10120 348160 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_125 unithd 10120 350880 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_126 unithd 10120 353600 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_127 unithd 10120 356320 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_128 unithd 10120 359040 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_129 unithd 10120 361760 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_130 unithd 10120 364480 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_131 unithd 10120 367200 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_132 unithd 10120 369920 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_133 unithd 10120 372640 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_134 unithd 10120 375360 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_135 unithd 10120 378080 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_136 unithd 10120 380800 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_137 unithd 10120 383520 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_138 unithd 10120 386240 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_139 unithd 10120 388960 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_140 unithd 10120 391680 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_141 unithd 10120 394400 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_142 unithd 10120 397120 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_143 unithd 10120 399840 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_144 unithd 10120 402560 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_145 unithd 10120 405280 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_146 unithd 10120 408000 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_147 unithd 10120 410720 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_148 unithd 10120 413440 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_149 unithd 10120 416160 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_150 unithd 10120 418880 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_151 unithd 10120 421600 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_152 unithd 10120 424320 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_153 unithd 10120 427040 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_154 unithd 10120 429760 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_155 unithd 10120 432480 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_156 unithd 10120 435200 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_157 unithd 10120 437920 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_158 unithd 10120 440640 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_159 unithd 10120 443360 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_160 unithd 10120 446080 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_161 unithd 10120 448800 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_162 unithd 10120 451520 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_163 unithd 10120 454240 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_164 unithd 10120 456960 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_165 unithd 10120 459680 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_166 unithd 10120 462400 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_167 unithd 10120 465120 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_168 unithd 10120 467840 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_169 unithd 10120 470560 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_170 unithd 10120 473280 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_171 unithd 10120 476000 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_172 unithd 10120 478720 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_173 unithd 10120 481440 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_174 unithd 10120 484160 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_175 unithd 10120 486880 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_176 unithd 10120 489600 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_177 unithd 10120 492320 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_178 unithd 10120 495040 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_179 unithd 10120 497760 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_180 unithd 10120 500480 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_181 unithd 10120 503200 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_182 unithd 10120 505920 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_183 unithd 10120 508640 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_184 unithd 10120 511360 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_185 unithd 10120 514080 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_186 unithd 10120 516800 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_187 unithd 10120 519520 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_188 unithd 10120 522240 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_189 unithd 10120 524960 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_190 unithd 10120 527680 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_191 unithd 10120 530400 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_192 unithd 10120 533120 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_193 unithd 10120 535840 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_194 unithd 10120 538560 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_195 unithd 10120 541280 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_196 unithd 10120 544000 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_197 unithd 10120 546720 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_198 unithd 10120 549440 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_199 unithd 10120 552160 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_200 unithd 10120 554880 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_201 unithd 10120 557600 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_202 unithd 10120 560320 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_203 unithd 10120 563040 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_204 unithd 10120 565760 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_205 unithd 10120 568480 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_206 unithd 10120 571200 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_207 unithd 10120 573920 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_208 unithd 10120 576640 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_209 unithd 10120 579360 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_210 unithd 10120 582080 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_211 unithd 10120 584800 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_212 unithd 10120 587520 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_213 unithd 10120 590240 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_214 unithd 10120 592960 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_215 unithd 10120 595680 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_216 unithd 10120 598400 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_217 unithd 10120 601120 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_218 unithd 10120 603840 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_219 unithd 10120 606560 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_220 unithd 10120 609280 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_221 unithd 10120 612000 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_222 unithd 10120 614720 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_223 unithd 10120 617440 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_224 unithd 10120 620160 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_225 unithd 10120 622880 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_226 unithd 10120 625600 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_227 unithd 10120 628320 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_228 unithd 10120 631040 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_229 unithd 10120 633760 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_230 unithd 10120 636480 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_231 unithd 10120 639200 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_232 unithd 10120 641920 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_233 unithd 10120 644640 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_234 unithd 10120 647360 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_235 unithd 10120 650080 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_236 unithd 10120 652800 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_237 unithd 10120 655520 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_238 unithd 10120 658240 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_239 unithd 10120 660960 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_240 unithd 10120 663680 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_241 unithd 10120 666400 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_242 unithd 10120 669120 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_243 unithd 10120 671840 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_244 unithd 10120 674560 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_245 unithd 10120 677280 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_246 unithd 10120 680000 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_247 unithd 10120 682720 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_248 unithd 10120 685440 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_249 unithd 10120 688160 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_250 unithd 10120 690880 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_251 unithd 10120 693600 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_252 unithd 10120 696320 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_253 unithd 10120 699040 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_254 unithd 10120 701760 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_255 unithd 10120 704480 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_256 unithd 10120 707200 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_257 unithd 10120 709920 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_258 unithd 10120 712640 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_259 unithd 10120 715360 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_260 unithd 10120 718080 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_261 unithd 10120 720800 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_262 unithd 10120 723520 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_263 unithd 10120 726240 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_264 unithd 10120 728960 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_265 unithd 10120 731680 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_266 unithd 10120 734400 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_267 unithd 10120 737120 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_268 unithd 10120 739840 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_269 unithd 10120 742560 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_270 unithd 10120 745280 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_271 unithd 10120 748000 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_272 unithd 10120 750720 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_273 unithd 10120 753440 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_274 unithd 10120 756160 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_275 unithd 10120 758880 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_276 unithd 10120 761600 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_277 unithd 10120 764320 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_278 unithd 10120 767040 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_279 unithd 10120 769760 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_280 unithd 10120 772480 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_281 unithd 10120 775200 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_282 unithd 10120 777920 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_283 unithd 10120 780640 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_284 unithd 10120 783360 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_285 unithd 10120 786080 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_286 unithd 10120 788800 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_287 unithd 10120 791520 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_288 unithd 10120 794240 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_289 unithd 10120 796960 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_290 unithd 10120 799680 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_291 unithd 10120 802400 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_292 unithd 10120 805120 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_293 unithd 10120 807840 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_294 unithd 10120 810560 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_295 unithd 10120 813280 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_296 unithd 10120 816000 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_297 unithd 10120 818720 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_298 unithd 10120 821440 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_299 unithd 10120 824160 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_300 unithd 10120 826880 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_301 unithd 10120 829600 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_302 unithd 10120 832320 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_303 unithd 10120 835040 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_304 unithd 10120 837760 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_305 unithd 10120 840480 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_306 unithd 10120 843200 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_307 unithd 10120 845920 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_308 unithd 10120 848640 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_309 unithd 10120 851360 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_310 unithd 10120 854080 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_311 unithd 10120 856800 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_312 unithd 10120 859520 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_313 unithd 10120 862240 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_314 unithd 10120 864960 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_315 unithd 10120 867680 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_316 unithd 10120 870400 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_317 unithd 10120 873120 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_318 unithd 10120 875840 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_319 unithd 10120 878560 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_320 unithd 10120 881280 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_321 unithd 10120 884000 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_322 unithd 10120 886720 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_323 unithd 10120 889440 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_324 unithd 10120 892160 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_325 unithd 10120 894880 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_326 unithd 10120 897600 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_327 unithd 10120 900320 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_328 unithd 10120 903040 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_329 unithd 10120 905760 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_330 unithd 10120 908480 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_331 unithd 10120 911200 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_332 unithd 10120 913920 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_333 unithd 10120 916640 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_334 unithd 10120 919360 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_335 unithd 10120 922080 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_336 unithd 10120 924800 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_337 unithd 10120 927520 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_338 unithd 10120 930240 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_339 unithd 10120 932960 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_340 unithd 10120 935680 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_341 unithd 10120 938400 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_342 unithd 10120 941120 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_343 unithd 10120 943840 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_344 unithd 10120 946560 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_345 unithd 10120 949280 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_346 unithd 10120 952000 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_347 unithd 10120 954720 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_348 unithd 10120 957440 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_349 unithd 10120 960160 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_350 unithd 10120 962880 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_351 unithd 10120 965600 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_352 unithd 10120 968320 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_353 unithd 10120 971040 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_354 unithd 10120 973760 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_355 unithd 10120 976480 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_356 unithd 10120 979200 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_357 unithd 10120 981920 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_358 unithd 10120 984640 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_359 unithd 10120 987360 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_360 unithd 10120 990080 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_361 unithd 10120 992800 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_362 unithd 10120 995520 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_363 unithd 10120 998240 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_364 unithd 10120 1000960 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_365 unithd 10120 1003680 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_366 unithd 10120 1006400 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_367 unithd 10120 1009120 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_368 unithd 10120 1011840 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_369 unithd 10120 1014560 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_370 unithd 10120 1017280 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_371 unithd 10120 1020000 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_372 unithd 10120 1022720 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_373 unithd 10120 1025440 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_374 unithd 10120 1028160 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_375 unithd 10120 1030880 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_376 unithd 10120 1033600 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_377 unithd 10120 1036320 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_378 unithd 10120 1039040 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_379 unithd 10120 1041760 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_380 unithd 10120 1044480 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_381 unithd 10120 1047200 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_382 unithd 10120 1049920 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_383 unithd 10120 1052640 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_384 unithd 10120 1055360 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_385 unithd 10120 1058080 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_386 unithd 10120 1060800 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_387 unithd 10120 1063520 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_388 unithd 10120 1066240 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_389 unithd 10120 1068960 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_390 unithd 10120 1071680 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_391 unithd 10120 1074400 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_392 unithd 10120 1077120 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_393 unithd 10120 1079840 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_394 unithd 10120 1082560 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_395 unithd 10120 1085280 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_396 unithd 10120 1088000 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_397 unithd 10120 1090720 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_398 unithd 10120 1093440 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_399 unithd 10120 1096160 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_400 unithd 10120 1098880 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_401 unithd 10120 1101600 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_402 unithd 10120 1104320 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_403 unithd 10120 1107040 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_404 unithd 10120 1109760 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_405 unithd 10120 1112480 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_406 unithd 10120 1115200 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_407 unithd 10120 1117920 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_408 unithd 10120 1120640 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_409 unithd 10120 1123360 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_410 unithd 10120 1126080 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_411 unithd 10120 1128800 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_412 unithd 10120 1131520 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_413 unithd 10120 1134240 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_414 unithd 10120 1136960 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_415 unithd 10120 1139680 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_416 unithd 10120 1142400 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_417 unithd 10120 1145120 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_418 unithd 10120 1147840 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_419 unithd 10120 1150560 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_420 unithd 10120 1153280 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_421 unithd 10120 1156000 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_422 unithd 10120 1158720 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_423 unithd 10120 1161440 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_424 unithd 10120 1164160 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_425 unithd 10120 1166880 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_426 unithd 10120 1169600 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_427 unithd 10120 1172320 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_428 unithd 10120 1175040 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_429 unithd 10120 1177760 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_430 unithd 10120 1180480 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_431 unithd 10120 1183200 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_432 unithd 10120 1185920 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_433 unithd 10120 1188640 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_434 unithd 10120 1191360 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_435 unithd 10120 1194080 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_436 unithd 10120 1196800 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_437 unithd 10120 1199520 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_438 unithd 10120 1202240 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_439 unithd 10120 1204960 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_440 unithd 10120 1207680 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_441 unithd 10120 1210400 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_442 unithd 10120 1213120 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_443 unithd 10120 1215840 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_444 unithd 10120 1218560 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_445 unithd 10120 1221280 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_446 unithd 10120 1224000 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_447 unithd 10120 1226720 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_448 unithd 10120 1229440 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_449 unithd 10120 1232160 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_450 unithd 10120 1234880 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_451 unithd 10120 1237600 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_452 unithd 10120 1240320 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_453 unithd 10120 1243040 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_454 unithd 10120 1245760 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_455 unithd 10120 1248480 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_456 unithd 10120 1251200 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_457 unithd 10120 1253920 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_458 unithd 10120 1256640 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_459 unithd 10120 1259360 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_460 unithd 10120 1262080 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_461 unithd 10120 1264800 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_462 unithd 10120 1267520 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_463 unithd 10120 1270240 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_464 unithd 10120 1272960 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_465 unithd 10120 1275680 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_466 unithd 10120 1278400 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_467 unithd 10120 1281120 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_468 unithd 10120 1283840 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_469 unithd 10120 1286560 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_470 unithd 10120 1289280 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_471 unithd 10120 1292000 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_472 unithd 10120 1294720 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_473 unithd 10120 1297440 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_474 unithd 10120 1300160 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_475 unithd 10120 1302880 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_476 unithd 10120 1305600 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_477 unithd 10120 1308320 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_478 unithd 10120 1311040 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_479 unithd 10120 1313760 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_480 unithd 10120 1316480 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_481 unithd 10120 1319200 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_482 unithd 10120 1321920 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_483 unithd 10120 1324640 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_484 unithd 10120 1327360 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_485 unithd 10120 1330080 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_486 unithd 10120 1332800 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_487 unithd 10120 1335520 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_488 unithd 10120 1338240 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_489 unithd 10120 1340960 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_490 unithd 10120 1343680 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_491 unithd 10120 1346400 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_492 unithd 10120 1349120 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_493 unithd 10120 1351840 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_494 unithd 10120 1354560 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_495 unithd 10120 1357280 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_496 unithd 10120 1360000 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_497 unithd 10120 1362720 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_498 unithd 10120 1365440 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_499 unithd 10120 1368160 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_500 unithd 10120 1370880 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_501 unithd 10120 1373600 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_502 unithd 10120 1376320 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_503 unithd 10120 1379040 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_504 unithd 10120 1381760 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_505 unithd 10120 1384480 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_506 unithd 10120 1387200 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_507 unithd 10120 1389920 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_508 unithd 10120 1392640 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_509 unithd 10120 1395360 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_510 unithd 10120 1398080 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_511 unithd 10120 1400800 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_512 unithd 10120 1403520 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_513 unithd 10120 1406240 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_514 unithd 10120 1408960 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_515 unithd 10120 1411680 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_516 unithd 10120 1414400 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_517 unithd 10120 1417120 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_518 unithd 10120 1419840 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_519 unithd 10120 1422560 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_520 unithd 10120 1425280 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_521 unithd 10120 1428000 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_522 unithd 10120 1430720 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_523 unithd 10120 1433440 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_524 unithd 10120 1436160 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_525 unithd 10120 1438880 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_526 unithd 10120 1441600 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_527 unithd 10120 1444320 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_528 unithd 10120 1447040 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_529 unithd 10120 1449760 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_530 unithd 10120 1452480 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_531 unithd 10120 1455200 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_532 unithd 10120 1457920 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_533 unithd 10120 1460640 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_534 unithd 10120 1463360 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_535 unithd 10120 1466080 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_536 unithd 10120 1468800 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_537 unithd 10120 1471520 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_538 unithd 10120 1474240 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_539 unithd 10120 1476960 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_540 unithd 10120 1479680 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_541 unithd 10120 1482400 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_542 unithd 10120 1485120 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_543 unithd 10120 1487840 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_544 unithd 10120 1490560 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_545 unithd 10120 1493280 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_546 unithd 10120 1496000 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_547 unithd 10120 1498720 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_548 unithd 10120 1501440 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_549 unithd 10120 1504160 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_550 unithd 10120 1506880 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_551 unithd 10120 1509600 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_552 unithd 10120 1512320 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_553 unithd 10120 1515040 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_554 unithd 10120 1517760 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_555 unithd 10120 1520480 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_556 unithd 10120 1523200 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_557 unithd 10120 1525920 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_558 unithd 10120 1528640 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_559 unithd 10120 1531360 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_560 unithd 10120 1534080 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_561 unithd 10120 1536800 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_562 unithd 10120 1539520 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_563 unithd 10120 1542240 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_564 unithd 10120 1544960 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_565 unithd 10120 1547680 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_566 unithd 10120 1550400 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_567 unithd 10120 1553120 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_568 unithd 10120 1555840 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_569 unithd 10120 1558560 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_570 unithd 10120 1561280 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_571 unithd 10120 1564000 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_572 unithd 10120 1566720 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_573 unithd 10120 1569440 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_574 unithd 10120 1572160 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_575 unithd 10120 1574880 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_576 unithd 10120 1577600 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_577 unithd 10120 1580320 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_578 unithd 10120 1583040 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_579 unithd 10120 1585760 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_580 unithd 10120 1588480 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_581 unithd 10120 1591200 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_582 unithd 10120 1593920 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_583 unithd 10120 1596640 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_584 unithd 10120 1599360 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_585 unithd 10120 1602080 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_586 unithd 10120 1604800 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_587 unithd 10120 1607520 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_588 unithd 10120 1610240 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_589 unithd 10120 1612960 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_590 unithd 10120 1615680 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_591 unithd 10120 1618400 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_592 unithd 10120 1621120 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_593 unithd 10120 1623840 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_594 unithd 10120 1626560 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_595 unithd 10120 1629280 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_596 unithd 10120 1632000 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_597 unithd 10120 1634720 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_598 unithd 10120 1637440 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_599 unithd 10120 1640160 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_600 unithd 10120 1642880 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_601 unithd 10120 1645600 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_602 unithd 10120 1648320 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_603 unithd 10120 1651040 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_604 unithd 10120 1653760 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_605 unithd 10120 1656480 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_606 unithd 10120 1659200 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_607 unithd 10120 1661920 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_608 unithd 10120 1664640 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_609 unithd 10120 1667360 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_610 unithd 10120 1670080 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_611 unithd 10120 1672800 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_612 unithd 10120 1675520 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_613 unithd 10120 1678240 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_614 unithd 10120 1680960 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_615 unithd 10120 1683680 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_616 unithd 10120 1686400 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_617 unithd 10120 1689120 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_618 unithd 10120 1691840 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_619 unithd 10120 1694560 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_620 unithd 10120 1697280 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_621 unithd 10120 1700000 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_622 unithd 10120 1702720 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_623 unithd 10120 1705440 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_624 unithd 10120 1708160 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_625 unithd 10120 1710880 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_626 unithd 10120 1713600 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_627 unithd 10120 1716320 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_628 unithd 10120 1719040 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_629 unithd 10120 1721760 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_630 unithd 10120 1724480 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_631 unithd 10120 1727200 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_632 unithd 10120 1729920 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_633 unithd 10120 1732640 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_634 unithd 10120 1735360 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_635 unithd 10120 1738080 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_636 unithd 10120 1740800 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_637 unithd 10120 1743520 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_638 unithd 10120 1746240 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_639 unithd 10120 1748960 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_640 unithd 10120 1751680 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_641 unithd 10120 1754400 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_642 unithd 10120 1757120 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_643 unithd 10120 1759840 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_644 unithd 10120 1762560 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_645 unithd 10120 1765280 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_646 unithd 10120 1768000 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_647 unithd 10120 1770720 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_648 unithd 10120 1773440 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_649 unithd 10120 1776160 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_650 unithd 10120 1778880 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_651 unithd 10120 1781600 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_652 unithd 10120 1784320 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_653 unithd 10120 1787040 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_654 unithd 10120 1789760 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_655 unithd 10120 1792480 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_656 unithd 10120 1795200 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_657 unithd 10120 1797920 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_658 unithd 10120 1800640 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_659 unithd 10120 1803360 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_660 unithd 10120 1806080 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_661 unithd 10120 1808800 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_662 unithd 10120 1811520 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_663 unithd 10120 1814240 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_664 unithd 10120 1816960 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_665 unithd 10120 1819680 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_666 unithd 10120 1822400 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_667 unithd 10120 1825120 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_668 unithd 10120 1827840 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_669 unithd 10120 1830560 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_670 unithd 10120 1833280 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_671 unithd 10120 1836000 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_672 unithd 10120 1838720 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_673 unithd 10120 1841440 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_674 unithd 10120 1844160 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_675 unithd 10120 1846880 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_676 unithd 10120 1849600 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_677 unithd 10120 1852320 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_678 unithd 10120 1855040 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_679 unithd 10120 1857760 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_680 unithd 10120 1860480 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_681 unithd 10120 1863200 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_682 unithd 10120 1865920 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_683 unithd 10120 1868640 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_684 unithd 10120 1871360 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_685 unithd 10120 1874080 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_686 unithd 10120 1876800 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_687 unithd 10120 1879520 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_688 unithd 10120 1882240 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_689 unithd 10120 1884960 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_690 unithd 10120 1887680 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_691 unithd 10120 1890400 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_692 unithd 10120 1893120 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_693 unithd 10120 1895840 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_694 unithd 10120 1898560 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_695 unithd 10120 1901280 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_696 unithd 10120 1904000 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_697 unithd 10120 1906720 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_698 unithd 10120 1909440 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_699 unithd 10120 1912160 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_700 unithd 10120 1914880 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_701 unithd 10120 1917600 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_702 unithd 10120 1920320 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_703 unithd 10120 1923040 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_704 unithd 10120 1925760 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_705 unithd 10120 1928480 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_706 unithd 10120 1931200 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_707 unithd 10120 1933920 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_708 unithd 10120 1936640 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_709 unithd 10120 1939360 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_710 unithd 10120 1942080 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_711 unithd 10120 1944800 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_712 unithd 10120 1947520 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_713 unithd 10120 1950240 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_714 unithd 10120 1952960 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_715 unithd 10120 1955680 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_716 unithd 10120 1958400 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_717 unithd 10120 1961120 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_718 unithd 10120 1963840 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_719 unithd 10120 1966560 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_720 unithd 10120 1969280 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_721 unithd 10120 1972000 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_722 unithd 10120 1974720 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_723 unithd 10120 1977440 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_724 unithd 10120 1980160 N DO 6478 BY 1 STEP 460 0 ;
ROW ROW_725 unithd 10120 1982880 FS DO 6478 BY 1 STEP 460 0 ;
ROW ROW_726 unithd 10120 1985600 N DO 6478 BY 1 STEP 460 0 ;
COMPONENTS 12 ;
    - u_seg_a0.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + PLACED ( 10120 260000 ) N ;
    - u_seg_a1.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + PLACED ( 700000 260000 ) N ;
    - u_seg_a2.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + PLACED ( 1250000 260000 ) N ;
    - u_seg_a3.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + PLACED ( 1800000 260000 ) N ;
    - u_prof_0.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + PLACED ( 2350000 260000 ) N ;
    - u_seg_b0.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + PLACED ( 10120 800000 ) N ;
    - u_seg_b1.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + PLACED ( 520000 1300000 ) FS ;
    - u_seg_b2.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + PLACED ( 1250000 1300000 ) FS ;
    - u_seg_b3.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + PLACED ( 1800000 1300000 ) FS ;
    - u_prof_1.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + PLACED ( 2350000 1300000 ) FS ;
    - u_sample_in.valid_q sky130_fd_sc_hd__dfxtp_1 + PLACED ( 20240 10880 ) N ;
    - u_frame.rx_sfd_q sky130_fd_sc_hd__dfxtp_1 + PLACED ( 40480 10880 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -150 -150 ) ( 150 150 )
        + FIXED ( 0 1000000 ) N ;
    - sample_valid + NET sample_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -150 -150 ) ( 150 150 )
        + FIXED ( 1500000 2000000 ) N ;
    - rx_sfd + NET rx_sfd + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -150 -150 ) ( 150 150 )
        + FIXED ( 2900000 500000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -150 -150 ) ( 150 150 )
        + FIXED ( 1500000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -150 -150 ) ( 150 150 )
        + FIXED ( 1510000 0 ) N ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( u_sample_in.valid_q CLK ) ( u_frame.rx_sfd_q CLK ) + USE SIGNAL ;
    - sample_valid ( PIN sample_valid ) ( u_sample_in.valid_q D ) + USE SIGNAL ;
    - valid_q ( u_sample_in.valid_q Q ) ( u_frame.rx_sfd_q D ) + USE SIGNAL ;
    - rx_sfd ( PIN rx_sfd ) ( u_frame.rx_sfd_q Q ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
