include = "signoff/quagga_lsc_strip_mask.limits.toml"
design = "build/mask/src/design.json"

[vars]
layout = "build/mask/strip/final/quagga_lsc"

[files]
synth = "build/mask/synth/quagga_lsc.v"
def = "$layout.def"
gds = "$layout.gds"

# UTILIZATION
# The outline is sized for 48% in this revision, cells with taps and SRAMs
# over the core. The project's own check holds the same bound on the DEF
# (make strip-floorplan).
[[goal]]
figure = "utilisation_pct"
max = 48.0

# FROZEN RELEASE
# The mask revision is a functional ECO on the strip revision's released
# final layout, so its ports, pins, pin order, outline and the placement of
# every released cell must stay. The rest may change, for these reasons:
# - logic and netlist: the patch changes the AHB slave and the channel port
#   flops, and equivalence with the patched netlist judges the new function.
# - clock_tree: the new flops join the gated leaf nets and the core tree, and
#   the leaf-buffer step adds buffers on them.
# - base_layers: changed nets are routed again.
[frozen]
start = "build/strip/final/quagga_lsc.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the patched netlist's cones replace the next-state logic of the AHB slave's registers and of the channel port flops, and the old gates are removed"
# BEGIN REMOVED CELLS (written by eco/mask/frozen_except.py)
except = [
    "_11825_",
    "_11826_",
    "_11827_",
    "_12167_",
    "_12168_",
    "_12169_",
    "_12170_",
    "_12171_",
    "_12172_",
    "_12173_",
    "_12174_",
    "_12175_",
    "_12176_",
    "_12177_",
    "_12178_",
    "_12179_",
    "_12180_",
    "_12181_",
    "_12182_",
    "_12183_",
    "_12184_",
    "_12185_",
    "_12186_",
    "_12188_",
    "_12189_",
    "_12190_",
    "_12191_",
    "_12192_",
    "_12193_",
    "_12194_",
    "_12195_",
    "_12196_",
    "_12197_",
    "_12198_",
    "_12199_",
    "_12200_",
    "_12201_",
    "_12202_",
    "_12203_",
    "_12204_",
    "_12205_",
    "_12206_",
    "_12207_",
    "_12208_",
    "_12209_",
    "_12211_",
    "_12219_",
    "_12220_",
    "_12221_",
    "_12222_",
    "_12223_",
    "_12224_",
    "_12225_",
    "_12226_",
    "_12227_",
    "_12228_",
    "_12229_",
    "_12230_",
    "_12231_",
    "_12232_",
    "_12233_",
    "_12234_",
    "_12235_",
    "_12236_",
    "_12237_",
    "_12238_",
    "_12239_",
    "_12240_",
    "_12241_",
    "_12242_",
    "_12243_",
    "_12244_",
    "_12245_",
    "_12246_",
    "_12247_",
    "_12248_",
    "_12249_",
    "_12250_",
    "_12251_",
    "_12252_",
    "_12253_",
    "_12359_",
    "_12360_",
    "_12361_",
    "_12362_",
    "_12363_",
    "_12364_",
    "_12365_",
    "_12366_",
    "_12367_",
    "_12368_",
    "_12369_",
    "_12370_",
    "_12396_",
    "_12397_",
    "_12398_",
    "_12399_",
    "_12400_",
    "_12401_",
    "_12402_",
    "_12403_",
    "_12404_",
    "_12405_",
    "_12406_",
    "_12407_",
    "_12408_",
    "_12409_",
    "_12410_",
    "_12411_",
    "_12412_",
    "_12413_",
    "_12414_",
    "_12415_",
    "_12416_",
    "_12417_",
    "_12418_",
    "_12419_",
    "_12420_",
    "_12421_",
    "_12422_",
    "_12423_",
    "_12424_",
    "_12425_",
    "_12426_",
    "_12427_",
    "_12428_",
    "_12429_",
    "_12430_",
    "_12431_",
    "_12432_",
    "_12433_",
    "_12434_",
    "_12435_",
    "_12436_",
    "_12437_",
    "_12438_",
    "_12439_",
    "_12440_",
    "_12803_",
    "_13647_",
    "_13649_",
    "_13650_",
    "_13651_",
    "_13652_",
    "_13653_",
    "_13654_",
    "_13655_",
    "_13656_",
    "_13657_",
    "_13658_",
    "_13659_",
    "_13660_",
    "_13661_",
    "_13662_",
    "_13663_",
    "_13664_",
    "_13665_",
    "_13666_",
    "_13667_",
    "_14641_",
    "_14642_",
    "_14643_",
    "_14644_",
    "_14645_",
    "_14646_",
    "_14647_",
    "_14648_",
    "_14649_",
    "_14650_",
    "_14651_",
    "_14652_",
    "_14653_",
    "_14654_",
    "_14655_",
    "_14656_",
    "_14657_",
    "_14658_",
    "_14659_",
    "_14660_",
    "_14661_",
    "_14662_",
    "_14663_",
    "_14664_",
    "_14665_",
    "_14666_",
    "_14667_",
    "_14668_",
    "_14669_",
    "_14670_",
    "_14671_",
    "_14672_",
    "_14673_",
    "_14674_",
    "_14675_",
    "_14676_",
    "_14677_",
    "_14678_",
    "_14679_",
    "_14680_",
    "_14681_",
    "_14682_",
    "_14683_",
    "_14684_",
    "_14685_",
    "_14686_",
    "_14687_",
    "_14688_",
    "_14689_",
    "_14690_",
    "_14691_",
    "_14692_",
    "_14693_",
    "_14694_",
    "_14695_",
    "_14696_",
    "_14697_",
    "_14698_",
    "_14699_",
    "_14700_",
    "_14701_",
    "_14702_",
    "_14703_",
    "_14704_",
    "_14705_",
    "_14706_",
    "_14707_",
    "_14708_",
    "_14709_",
    "_14710_",
    "_14711_",
    "_14712_",
    "_14713_",
    "_14714_",
    "_14715_",
    "_14716_",
    "_14717_",
    "_14718_",
    "_14719_",
    "_14720_",
    "_14721_",
    "_14722_",
    "_14723_",
    "_14724_",
    "_14725_",
    "_14726_",
    "_14727_",
    "_14728_",
    "_14729_",
    "_14730_",
    "_14731_",
    "_14732_",
    "_14733_",
    "_14734_",
    "_14735_",
    "_14736_",
    "_14737_",
    "_14738_",
    "_14739_",
    "_14740_",
    "_14741_",
    "_14742_",
    "_14743_",
    "_14744_",
    "_14745_",
    "_14746_",
    "_14747_",
    "_14748_",
    "_14749_",
    "_14750_",
    "_14751_",
    "_14752_",
    "_14753_",
    "_14754_",
    "_14755_",
    "_14756_",
    "_14757_",
    "_14758_",
    "_14759_",
    "_14760_",
    "_14761_",
    "_14762_",
    "_14763_",
    "_14764_",
    "_14765_",
    "_14766_",
    "_14767_",
    "_14768_",
    "_14769_",
    "_14770_",
    "_14771_",
    "_14772_",
    "_14773_",
    "_14774_",
    "_14775_",
    "_14776_",
    "_14777_",
    "_14778_",
    "_14779_",
    "_14780_",
    "_14781_",
    "_14782_",
    "_14783_",
    "_14784_",
    "_14785_",
    "_14786_",
    "_14787_",
    "_14788_",
    "_14789_",
    "_14790_",
    "_14791_",
    "_14792_",
    "_14793_",
    "_14794_",
    "_14795_",
    "_14796_",
    "_14797_",
    "_14798_",
    "_14799_",
    "_14800_",
    "_14801_",
    "_14802_",
    "_14803_",
    "_14804_",
    "_14805_",
    "_14806_",
    "_14807_",
    "_14808_",
    "_14809_",
    "_14810_",
    "_14811_",
    "_14812_",
    "_14813_",
    "_14814_",
    "_14815_",
    "_14816_",
    "_14817_",
    "_14818_",
    "_14819_",
    "_14820_",
    "_14821_",
    "_14822_",
    "_14823_",
    "_14824_",
    "_14825_",
    "_14826_",
    "_14827_",
    "_14828_",
    "_14829_",
    "_14830_",
    "_14831_",
    "_14832_",
    "_14833_",
    "_14834_",
    "_14835_",
    "_14836_",
    "_14837_",
    "_14838_",
    "_14839_",
    "_14840_",
    "_14841_",
    "_14842_",
    "_14843_",
    "_14844_",
    "_14845_",
    "_14846_",
    "_14847_",
    "_14848_",
    "_14849_",
    "_14850_",
    "_14851_",
    "_14852_",
    "_14853_",
    "_14854_",
    "_14855_",
    "_14856_",
    "_14857_",
    "_14858_",
    "_14859_",
    "_14860_",
    "_14861_",
    "_14862_",
    "_14863_",
    "_14864_",
    "_14865_",
    "_14866_",
    "_14867_",
    "_14868_",
    "_14869_",
    "_14870_",
    "_14871_",
    "_14872_",
    "_14873_",
    "_14874_",
    "_14875_",
    "_14876_",
    "_14877_",
    "_14878_",
    "_14879_",
    "_14880_",
    "_14881_",
    "_14882_",
    "_14883_",
    "_14884_",
    "_14885_",
    "_14886_",
    "_14887_",
    "_14888_",
    "_14889_",
    "_14890_",
    "_14891_",
    "_14892_",
    "_14893_",
    "_14894_",
    "_14895_",
    "_14896_",
    "_14897_",
    "_14898_",
    "_14899_",
    "_14900_",
    "_14901_",
    "_14902_",
    "_14903_",
    "_14904_",
    "_14905_",
    "_14906_",
    "_14907_",
    "_14908_",
    "_14909_",
    "_14910_",
    "_14911_",
    "_14912_",
    "_14913_",
    "_14914_",
    "_14915_",
    "_14916_",
    "_14917_",
    "_14918_",
    "_14919_",
    "_14920_",
    "_14921_",
    "_14922_",
    "_14923_",
    "_14924_",
    "_14925_",
    "_14926_",
    "_14927_",
    "_14928_",
    "_14929_",
    "_14930_",
    "_14931_",
    "_14932_",
    "_14933_",
    "_14934_",
    "_14935_",
    "_14936_",
    "_14937_",
    "_14938_",
    "_14939_",
    "_14940_",
    "_14941_",
    "_14942_",
    "_14943_",
    "_14944_",
    "_14945_",
    "_14946_",
    "_14947_",
    "_14948_",
    "_14949_",
    "_14950_",
    "_14951_",
    "_14952_",
    "_14953_",
    "_14954_",
    "_14955_",
    "_14956_",
    "_14957_",
    "_14958_",
    "_14959_",
    "_14960_",
    "_14961_",
    "_14962_",
    "_14963_",
    "_14964_",
    "_14965_",
    "_14966_",
    "_14967_",
    "_14968_",
    "_14969_",
    "_14970_",
    "_14971_",
    "_14972_",
    "_14973_",
    "_14974_",
    "_14975_",
    "_14976_",
    "_14977_",
    "_14978_",
    "_14979_",
    "_14980_",
    "_14981_",
    "_14982_",
    "_14983_",
    "_14984_",
    "_14985_",
    "_14986_",
    "_14987_",
    "_14988_",
    "_14989_",
    "_14990_",
    "_14991_",
    "_14992_",
    "_14993_",
    "_14994_",
    "_14995_",
    "_14996_",
    "_14997_",
    "_14998_",
    "_14999_",
    "_15000_",
    "_15001_",
    "_15002_",
    "_15003_",
    "_15004_",
    "_15005_",
    "_15006_",
    "_15007_",
    "_15008_",
    "_15009_",
    "_15010_",
    "_15011_",
    "_15012_",
    "_15013_",
    "_15014_",
    "_15015_",
    "_15016_",
    "_15017_",
    "_15018_",
    "_15019_",
    "_15020_",
    "_15021_",
    "_15022_",
    "_15023_",
    "_15024_",
    "_15025_",
    "_15026_",
    "_15027_",
    "_15028_",
    "_15029_",
    "_15030_",
    "_15031_",
    "_15032_",
    "_15033_",
    "_15034_",
    "_15035_",
    "_15036_",
    "_15037_",
    "_15038_",
    "_15039_",
    "_15040_",
    "_15041_",
    "_15042_",
    "_15043_",
    "_15044_",
    "_15045_",
    "_15046_",
    "_15047_",
    "_15048_",
    "_15049_",
    "_15050_",
    "_15051_",
    "_15052_",
    "_15053_",
    "_15054_",
    "_15055_",
    "_15056_",
    "_15057_",
    "_15058_",
    "_15059_",
    "_15060_",
    "_15061_",
    "_15062_",
    "_15063_",
    "_15064_",
    "_15065_",
    "_15066_",
    "_15067_",
    "_15068_",
    "_15069_",
    "_15070_",
    "_15071_",
    "_15072_",
    "_15073_",
    "_15074_",
    "_15075_",
    "_15076_",
    "_15077_",
    "_15078_",
    "_15079_",
    "_15080_",
    "_15081_",
    "_15082_",
    "_15083_",
    "_15084_",
    "_15085_",
    "_15086_",
    "_15087_",
    "_15088_",
    "_15089_",
    "_15090_",
    "_15091_",
    "_15092_",
    "_15093_",
    "_15094_",
    "_15095_",
    "_15096_",
    "_15097_",
    "_15098_",
    "_15099_",
    "_15100_",
    "_15101_",
    "_15102_",
    "_15103_",
    "_15104_",
    "_15105_",
    "_15106_",
    "_15107_",
    "_15108_",
    "_15109_",
    "_15110_",
    "_15111_",
    "_15112_",
    "_15113_",
    "_15114_",
    "_15115_",
    "_15116_",
    "_15117_",
    "_15118_",
    "_15119_",
    "_15120_",
    "_15121_",
    "_15122_",
    "_15123_",
    "_15124_",
    "_15125_",
    "_15126_",
    "_15127_",
    "_15128_",
    "_15129_",
    "_15130_",
    "_15131_",
    "_15132_",
    "_15133_",
    "_15134_",
    "_15135_",
    "_15136_",
    "_15137_",
    "_15138_",
    "_15139_",
    "_15140_",
    "_15141_",
    "_15142_",
    "_15143_",
    "_15144_",
    "_15145_",
    "_15146_",
    "_15147_",
    "_15148_",
    "_15149_",
    "_15150_",
    "_15151_",
    "_15152_",
    "_15153_",
    "_15154_",
    "_15155_",
    "_15156_",
    "_15157_",
    "_15158_",
    "_15159_",
    "_15160_",
    "_15161_",
    "_15162_",
    "_15163_",
    "_15164_",
    "_15165_",
    "_15166_",
    "_15167_",
    "_15168_",
    "_15169_",
    "_15170_",
    "_15171_",
    "_15172_",
    "_15173_",
    "_15174_",
    "_15175_",
    "_15176_",
    "_15177_",
    "_15178_",
    "_15179_",
    "_15180_",
    "_15181_",
    "_15182_",
    "_15183_",
    "_15184_",
    "_15185_",
    "_15186_",
    "_15187_",
    "_15188_",
    "_15189_",
    "_15190_",
    "_15191_",
    "_15192_",
    "_15193_",
    "_15194_",
    "_15195_",
    "_15196_",
    "_15197_",
    "_15198_",
    "_15199_",
    "_15200_",
    "_15201_",
    "_15202_",
    "_15203_",
    "_15204_",
    "_15205_",
    "_15206_",
    "_15207_",
    "_15208_",
    "_15209_",
    "_15210_",
    "_15211_",
    "_15212_",
    "_15213_",
    "_15214_",
    "_15215_",
    "_15216_",
    "_15217_",
    "_15218_",
    "_15219_",
    "_15220_",
    "_15221_",
    "_15222_",
    "_15223_",
    "_15224_",
    "_15225_",
    "_15226_",
    "_15227_",
    "_15228_",
    "_15229_",
    "_15230_",
    "_15231_",
    "_15232_",
    "_15233_",
    "_15234_",
    "_15235_",
    "_15236_",
    "_15237_",
    "_15238_",
    "_15239_",
    "_15240_",
    "_15241_",
    "_15242_",
    "_15243_",
    "_15244_",
    "_15245_",
    "_15246_",
    "_15247_",
    "_15248_",
    "_15249_",
    "_15250_",
    "_15251_",
    "_15252_",
    "_15253_",
    "_15254_",
    "_15255_",
    "_15256_",
    "_15257_",
    "_15258_",
    "_15259_",
    "_15260_",
    "_15261_",
    "_15262_",
    "_15263_",
    "_15264_",
    "_15265_",
    "_15266_",
    "_15267_",
    "_15268_",
    "_15269_",
    "_15270_",
    "_15271_",
    "_15272_",
    "_15273_",
    "_15274_",
    "_15275_",
    "_15276_",
    "_15277_",
    "_15278_",
    "_15279_",
    "_15280_",
    "_15281_",
    "_15282_",
    "_15283_",
    "_15284_",
    "_15285_",
    "_15286_",
    "_15287_",
    "_15288_",
    "_15289_",
    "_15290_",
    "_15291_",
    "_15292_",
    "_15293_",
    "_15294_",
    "_15295_",
    "_15296_",
    "_15297_",
    "_15298_",
    "_15299_",
    "_15300_",
    "_15301_",
    "_15302_",
    "_15303_",
    "_15304_",
    "_15305_",
    "_15306_",
    "_15307_",
    "_15308_",
    "_15309_",
    "_15310_",
    "_15311_",
    "_15312_",
    "_15313_",
    "_15314_",
    "_15315_",
    "_15316_",
    "_15317_",
    "_15318_",
    "_15319_",
    "_15320_",
    "_15321_",
    "_15322_",
    "_15323_",
    "_15324_",
    "_15325_",
    "_15326_",
    "_15327_",
    "_15328_",
    "_15329_",
    "_15330_",
    "_15331_",
    "_15332_",
    "_15333_",
    "_15334_",
    "_15335_",
    "_15336_",
    "_15337_",
    "_15338_",
    "_15339_",
    "_15340_",
    "_15341_",
    "_15342_",
    "_15343_",
    "_15344_",
    "_15345_",
    "_15346_",
    "_15347_",
    "_15348_",
    "_15349_",
    "_15350_",
    "_15351_",
    "_15352_",
    "_15353_",
    "_15354_",
    "_15355_",
    "_15356_",
    "_15357_",
    "_15358_",
    "_15359_",
    "_15360_",
    "_15361_",
    "_15362_",
    "_15363_",
    "_15364_",
    "_15365_",
    "_15366_",
    "_15367_",
    "_15368_",
    "_15369_",
    "_15370_",
    "_15371_",
    "_15372_",
    "_15373_",
    "_15374_",
    "_15375_",
    "_15376_",
    "_15377_",
    "_15378_",
    "_15379_",
    "_15380_",
    "_15381_",
    "_15382_",
    "_15383_",
    "_15384_",
    "_15385_",
    "_15386_",
    "_15387_",
    "_15388_",
    "_15389_",
    "_15390_",
    "_15391_",
    "_15392_",
    "_15393_",
    "_15394_",
    "_15395_",
    "_15396_",
    "_15397_",
    "_15398_",
    "_15399_",
    "_15400_",
    "_15401_",
    "_15402_",
    "_15403_",
    "_15404_",
    "_15405_",
    "_15406_",
    "_15407_",
    "_15408_",
    "_15409_",
    "_15410_",
    "_15411_",
    "_15412_",
    "_15413_",
    "_15414_",
    "_15415_",
    "_15416_",
    "_15417_",
    "_15418_",
    "_15419_",
    "_15420_",
    "_15421_",
    "_15422_",
    "_15423_",
    "_15424_",
    "_15425_",
    "_15426_",
    "_15427_",
    "_15428_",
    "_15429_",
    "_15430_",
    "_15431_",
    "_15432_",
    "_15433_",
    "_15434_",
    "_15435_",
    "_15436_",
    "_15437_",
    "_15438_",
    "_15439_",
    "_15440_",
    "_15441_",
    "_15442_",
    "_15443_",
    "_15444_",
    "_15445_",
    "_15446_",
    "_15447_",
    "_15448_",
    "_15449_",
    "_15450_",
    "_15451_",
    "_15452_",
    "_15453_",
    "_15454_",
    "_15455_",
    "_15456_",
    "_15457_",
    "_15458_",
    "_15459_",
    "_15460_",
    "_15461_",
    "_15462_",
    "_15463_",
    "_15464_",
    "_15465_",
    "_15466_",
    "_15467_",
    "_15468_",
    "_15469_",
    "_15470_",
    "_15471_",
    "_15472_",
    "_15473_",
    "_15474_",
    "_15475_",
    "_15476_",
    "_15477_",
    "_15478_",
    "_15479_",
    "_15480_",
    "_15481_",
    "_15482_",
    "_15483_",
    "_15484_",
    "_15485_",
    "_15486_",
    "_15487_",
    "_15488_",
    "_15489_",
    "_15490_",
    "_15491_",
    "_15492_",
    "_15493_",
    "_15494_",
    "_15495_",
    "_15496_",
    "_15497_",
    "_15498_",
    "_15499_",
    "_15500_",
    "_15501_",
    "_15502_",
    "_15503_",
    "_15504_",
    "_15505_",
    "_15506_",
    "_15507_",
    "_15508_",
    "_15509_",
    "_15510_",
    "_15511_",
    "_15512_",
    "_15513_",
    "_15514_",
    "_15515_",
    "_15516_",
    "_15517_",
    "_15518_",
    "_15519_",
    "_15520_",
    "_15521_",
    "_15522_",
    "_15523_",
    "_15524_",
    "_15525_",
    "_15526_",
    "_15527_",
    "_15528_",
    "_15529_",
    "_15530_",
    "_15531_",
    "_15532_",
    "_15533_",
    "_15534_",
    "_15535_",
    "_15536_",
    "_15537_",
    "_15538_",
    "_15539_",
    "_15540_",
    "_15541_",
    "_15542_",
    "_15543_",
    "_15544_",
    "_15545_",
    "_15546_",
    "_15547_",
    "_15548_",
    "_15549_",
    "_15550_",
    "_15551_",
    "_15552_",
    "_15553_",
    "_15554_",
    "_15555_",
    "_15556_",
    "_15557_",
    "_15558_",
    "_15559_",
    "_15560_",
    "_15561_",
    "_15562_",
    "_15563_",
    "_15564_",
    "_15565_",
    "_15566_",
    "_15567_",
    "_15568_",
    "_15569_",
    "_15570_",
    "_15571_",
    "_15572_",
    "_15573_",
    "_15574_",
    "_15575_",
    "_15576_",
    "_15577_",
    "_15578_",
    "_15579_",
    "_15580_",
    "_15581_",
    "_15582_",
    "_15583_",
    "_15584_",
    "_15585_",
    "_15586_",
    "_15587_",
    "_15588_",
    "_15589_",
    "_15590_",
    "_15591_",
    "_15592_",
    "_15593_",
    "_15594_",
    "_15595_",
    "_15596_",
    "_15597_",
    "_15598_",
    "_15599_",
    "_15600_",
    "_15601_",
    "_15602_",
    "_15603_",
    "_15604_",
    "_15605_",
    "_15606_",
    "_15607_",
    "_15608_",
    "_15609_",
    "_15610_",
    "_15611_",
    "_15612_",
    "_15613_",
    "_15614_",
    "_15615_",
    "_15616_",
    "_15617_",
    "_15618_",
    "_15619_",
    "_15620_",
    "_15621_",
    "_15622_",
    "_15623_",
    "_15624_",
    "_15625_",
    "_15626_",
    "_15627_",
    "_15628_",
    "_15629_",
    "_15630_",
    "_15631_",
    "_15632_",
    "_15633_",
    "_15634_",
    "_15635_",
    "_15636_",
    "_15637_",
    "_15638_",
    "_15639_",
    "_15640_",
    "_15641_",
    "_15642_",
    "_15643_",
    "_15644_",
    "_15645_",
    "_15646_",
    "_15647_",
    "_15648_",
    "_15649_",
    "_15650_",
    "_15651_",
    "_15652_",
    "_15653_",
    "_15654_",
    "_15655_",
    "_15656_",
    "_15657_",
    "_15658_",
    "_15659_",
    "_15660_",
    "_15661_",
    "_15662_",
    "_15663_",
    "_15664_",
    "_15665_",
    "_15666_",
    "_15667_",
    "_15668_",
    "_15669_",
    "_15670_",
    "_15671_",
    "_15672_",
    "_15673_",
    "_15674_",
    "_15675_",
    "_15676_",
    "_15677_",
    "_15678_",
    "_15679_",
    "_15680_",
    "_15681_",
    "_15682_",
    "_15683_",
    "_15684_",
    "_15685_",
    "_15686_",
    "_15687_",
    "_15688_",
    "_15689_",
    "_15690_",
    "_15691_",
    "_15692_",
    "_15693_",
    "_15694_",
    "_15695_",
    "_15696_",
    "_15697_",
    "_15698_",
    "_15699_",
    "_15700_",
    "_15701_",
    "_15702_",
    "_15703_",
    "_15704_",
    "_15705_",
    "_15706_",
    "_15707_",
    "_15708_",
    "_15709_",
    "_15710_",
    "_15711_",
    "_15712_",
    "_15713_",
    "_15714_",
    "_15715_",
    "_15716_",
    "_15717_",
    "_15718_",
    "_15719_",
    "_15720_",
    "_15721_",
    "_15722_",
    "_15723_",
    "_15724_",
    "_15725_",
    "_15726_",
    "_15727_",
    "_15728_",
    "_15729_",
    "_15730_",
    "_15731_",
    "_15732_",
    "_15733_",
    "_15734_",
    "_15735_",
    "_15736_",
    "_15737_",
    "_15738_",
    "_15739_",
    "_15740_",
    "_15741_",
    "_15742_",
    "_15743_",
    "_15744_",
    "_15745_",
    "_15746_",
    "_15747_",
    "_15748_",
    "_15749_",
    "_15750_",
    "_15751_",
    "_15752_",
    "_15753_",
    "_15754_",
    "_15755_",
    "_15756_",
    "_15757_",
    "_15758_",
    "_15759_",
    "_15760_",
    "_15761_",
    "_15762_",
    "_15763_",
    "_15764_",
    "_15765_",
    "_15766_",
    "_15767_",
    "_15768_",
    "_15769_",
    "_15770_",
    "_15771_",
    "_15772_",
    "_15773_",
    "_15774_",
    "_15775_",
    "_15776_",
    "_15777_",
    "_15778_",
    "_15779_",
    "_15780_",
    "_15781_",
    "_15782_",
    "_15783_",
    "_15784_",
    "_15785_",
    "_15786_",
    "_15787_",
    "_15788_",
    "_15789_",
    "_15790_",
    "_15791_",
    "_15792_",
    "_15793_",
    "_15794_",
    "_15795_",
    "_15796_",
    "_15797_",
    "_15798_",
    "_15799_",
    "_15800_",
    "_15801_",
    "_15802_",
    "_15803_",
    "_15804_",
    "_15805_",
    "_15806_",
    "_15807_",
    "_15808_",
    "_15809_",
    "_15810_",
    "_15811_",
    "_15812_",
    "_15813_",
    "_15814_",
    "_15815_",
    "_15816_",
    "_15817_",
    "_15818_",
    "_15819_",
    "_15820_",
    "_15821_",
    "_15822_",
    "_15823_",
    "_15824_",
    "_15825_",
    "_15826_",
    "_15827_",
    "_15828_",
    "_15829_",
    "_15830_",
    "_15831_",
    "_15832_",
    "_15833_",
    "_15834_",
    "_15835_",
    "_15836_",
    "_15837_",
    "_15838_",
    "_15839_",
    "_15840_",
    "_15841_",
    "_15842_",
    "_15843_",
    "_15844_",
    "_15845_",
    "_15846_",
    "_15847_",
    "_15848_",
    "_15849_",
    "_15850_",
    "_15851_",
    "_15852_",
    "_15853_",
    "_15854_",
    "_15855_",
    "_15856_",
    "_15857_",
    "_15858_",
    "_15859_",
    "_15860_",
    "_15861_",
    "_15862_",
    "_15863_",
    "_15864_",
    "_15865_",
    "_15866_",
    "_15867_",
    "_15868_",
    "_15869_",
    "_15870_",
    "_15871_",
    "_15872_",
    "_15873_",
    "_15874_",
    "_15875_",
    "_15876_",
    "_15877_",
    "_15878_",
    "_15879_",
    "_15880_",
    "_15881_",
    "_15882_",
    "_15883_",
    "_15884_",
    "_15885_",
    "_15886_",
    "_15887_",
    "_15888_",
    "_15889_",
    "_15890_",
    "_15891_",
    "_15892_",
    "_15893_",
    "_15894_",
    "_15895_",
    "_15896_",
    "_15897_",
    "_15898_",
    "_15899_",
    "_15900_",
    "_15901_",
    "_15902_",
    "_15903_",
    "_15904_",
    "_15905_",
    "_15906_",
    "_15907_",
    "_15908_",
    "_15909_",
    "_15910_",
    "_15911_",
    "_15912_",
    "_15913_",
    "_15914_",
    "_15915_",
    "_15916_",
    "_15917_",
    "_15918_",
    "_15919_",
    "_15920_",
    "_15921_",
    "_15922_",
    "_15923_",
    "_15924_",
    "_15925_",
    "_15926_",
    "_15927_",
    "_15928_",
    "_15929_",
    "_15930_",
    "_15931_",
    "_15932_",
    "_15933_",
    "_15934_",
    "_15935_",
    "_15936_",
    "_15937_",
    "_15938_",
    "_15939_",
    "_15940_",
    "_15941_",
    "_15942_",
    "_15943_",
    "_15944_",
    "_15945_",
    "_15946_",
    "_15947_",
    "_15948_",
    "_15949_",
    "_15950_",
    "_15951_",
    "_15952_",
    "_15953_",
    "_15954_",
    "_15955_",
    "_15956_",
    "_15957_",
    "_15958_",
    "_15959_",
    "_15960_",
    "_15961_",
    "_15962_",
    "_15963_",
    "_15964_",
    "_15965_",
    "_15966_",
    "_15967_",
    "_15968_",
    "_15969_",
    "_15970_",
    "_15971_",
    "_15972_",
    "_15973_",
    "_15974_",
    "_15975_",
    "_15976_",
    "_15977_",
    "_15978_",
    "_15979_",
    "_15980_",
    "_15981_",
    "_15982_",
    "_15983_",
    "_15984_",
    "_15985_",
    "_15986_",
    "_15987_",
    "_22544_",
    "_22545_",
    "_22546_",
    "_22547_",
    "_22548_",
    "_22549_",
    "_22550_",
    "_22551_",
    "_22552_",
    "_22553_",
    "_22554_",
    "_22555_",
    "_22556_",
    "_22557_",
    "_22558_",
    "_22559_",
    "_22560_",
    "_22561_",
    "_22562_",
    "_22563_",
    "_22564_",
    "_22565_",
    "_22566_",
    "_22567_",
    "_22568_",
    "_22576_",
    "_22586_",
    "_22587_",
    "_22588_",
    "_22589_",
    "_22590_",
    "_22591_",
    "_22592_",
    "_22609_",
    "_22617_",
    "_22618_",
    "_22619_",
    "_22620_",
    "hold30558",
    "hold30563",
    "hold30564",
    "hold30581",
    "hold31052",
    "hold31056",
    "hold31178",
    "hold31229",
    "hold31754",
    "hold31757",
    "hold31758",
    "hold31763",
    "hold31766",
    "hold31768",
    "hold31774",
    "hold31780",
    "hold31784",
    "hold31792",
    "hold31796",
    "hold31797",
    "hold31805",
    "hold32500",
    "hold32501",
    "hold32514",
    "hold32515",
    "hold32520",
    "hold32524",
    "hold32533",
    "hold32536",
    "hold32541",
    "hold32542",
    "hold32544",
    "hold32546",
    "hold32547",
    "hold32562",
    "hold32930",
    "hold32969",
    "hold32974",
    "hold32991",
    "hold33004",
    "hold33015",
    "hold33018",
    "hold33021",
    "hold33022",
    "hold33084",
    "hold34742",
    "hold34760",
    "hold35945",
    "input23271",
    "input23280",
    "input23281",
    "input23282",
    "input23283",
    "input23285",
    "input23287",
    "input23290",
    "input23291",
    "input23293",
    "load_slew23704",
    "load_slew23895",
    "load_slew23896",
    "load_slew23897",
    "load_slew23899",
    "load_slew23901",
    "load_slew23903",
    "load_slew23904",
    "load_slew23905",
    "load_slew23907",
    "load_slew23909",
    "load_slew23913",
    "load_slew23915",
    "load_slew23918",
    "load_slew23919",
    "load_slew23981",
    "load_slew23982",
    "load_slew23983",
    "load_slew23984",
    "load_slew23985",
    "load_slew23986",
    "load_slew23987",
    "load_slew23988",
    "load_slew23989",
    "load_slew23990",
    "load_slew23991",
    "load_slew23992",
    "load_slew23993",
    "load_slew23994",
    "load_slew23995",
    "load_slew23999",
    "load_slew24085",
    "load_slew25000",
    "load_slew25001",
    "load_slew25002",
    "load_slew25003",
    "load_slew25004",
    "load_slew25005",
    "load_slew25007",
    "load_slew25105",
    "load_slew25108",
    "load_slew25149",
    "load_slew25150",
    "load_slew25151",
    "load_slew25155",
    "load_slew25181",
    "load_slew25184",
    "load_slew25185",
    "load_slew25186",
    "load_slew25187",
    "load_slew25188",
    "load_slew25189",
    "load_slew25190",
    "load_slew25191",
    "load_slew25210",
    "load_slew28349",
    "load_slew28407",
    "load_slew28408",
    "load_slew33878",
    "load_slew33879",
    "load_slew33891",
    "load_slew33900",
    "rebuffer28479",
    "rebuffer28480",
    "rebuffer28481",
    "rebuffer28482",
    "rebuffer28483",
    "rebuffer28484",
    "rebuffer28485",
    "rebuffer28486",
    "rebuffer28487",
    "rebuffer28488",
    "rebuffer28489",
    "rebuffer28490",
    "rebuffer28491",
    "rebuffer28518",
    "rebuffer28519",
    "rebuffer28622",
    "rebuffer28623",
    "rebuffer28624",
    "rebuffer28625",
    "rebuffer28826",
    "rebuffer28827",
    "rebuffer28828",
    "rebuffer28835",
    "rebuffer28837",
    "rebuffer28838",
    "rebuffer28839",
    "rebuffer28840",
    "rebuffer28843",
    "rebuffer28844",
    "rebuffer28845",
    "rebuffer28846",
    "rebuffer28871",
    "rebuffer28872",
    "rebuffer28873",
    "rebuffer28874",
    "rebuffer28875",
    "rebuffer28876",
    "rebuffer28877",
    "rebuffer28878",
    "rebuffer28879",
    "rebuffer28880",
    "rebuffer28881",
    "rebuffer28882",
    "rebuffer28883",
    "rebuffer28884",
    "rebuffer28885",
    "rebuffer28886",
    "rebuffer28887",
    "rebuffer28888",
    "rebuffer29307",
    "rebuffer29308",
    "rebuffer29309",
    "rebuffer29310",
    "rebuffer29311",
    "rebuffer29312",
    "rebuffer29313",
    "rebuffer29314",
    "rebuffer29327",
    "rebuffer29343",
    "rebuffer29344",
    "rebuffer29345",
    "rebuffer29346",
    "rebuffer29347",
    "rebuffer29521",
    "rebuffer29522",
    "rebuffer29578",
    "rebuffer29579",
    "rebuffer29580",
    "rebuffer29581",
    "rebuffer29623",
    "rebuffer29624",
    "rebuffer29625",
    "rebuffer29626",
    "rebuffer29653",
]
# END REMOVED CELLS

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# FABRIC RESET
# HRESETn is released with the AHB signals, so its recovery and removal are
# held to the AHB input budget.
[[timing.port]]
name = ["core_rst_n"]
modes = ["func"]
input_ns = [0.0, 6.8]

# SRAM PINS
[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM views limit address and mask slew to 0.04 ns, which no cell meets; the pins are held to the SDC's 1.5 ns"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_input.write_gray*", "u_input.read_gray*"]
reason = "Gray-coded FIFO pointers, one bit changes a step"

[[crossing]]
scheme = "qualified"
from = ["u_input.fifo_entry*"]
reason = "FIFO words are read only after the write pointer that shows them has passed the synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.input_enable"]
reason = "a static control bit, taken into the link domain by a two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
to = ["u_core_reset_link_sync.*"]
reason = "the fabric reset is timed on core_clk and enters the link domain through a two-flop synchroniser, where it acts as a synchronous reset"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["link_rst_n"]
reason = "the link reset enters the link domain through a two-flop synchroniser and acts as a synchronous reset"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave answers NONSEQ and SEQ alike, and IDLE and BUSY alike, so only htrans[1] is read"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register, table entry or gain is wider than 16 bits; the upper write bits are reserved and ignored"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# SUPPLY FEEDS
# The chip feeds the block at both ends of its met5 straps, on the west and
# east edges, half a strap width in from the edge. The lowest strap of each
# net lay in the strip and is gone.
[power.sources]
VGND = [
    ["met5", 1.60, 58.48], ["met5", 5409.38, 58.48],
    ["met5", 1.60, 99.28], ["met5", 5409.38, 99.28],
    ["met5", 1.60, 140.08], ["met5", 5409.38, 140.08],
    ["met5", 1.60, 180.88], ["met5", 5409.38, 180.88],
    ["met5", 1.60, 221.68], ["met5", 5409.38, 221.68],
    ["met5", 1.60, 262.48], ["met5", 5409.38, 262.48],
    ["met5", 1.60, 303.28], ["met5", 5409.38, 303.28],
    ["met5", 1.60, 344.08], ["met5", 5409.38, 344.08],
    ["met5", 1.60, 384.88], ["met5", 5409.38, 384.88],
    ["met5", 1.60, 425.68], ["met5", 5409.38, 425.68],
    ["met5", 1.60, 466.48], ["met5", 5409.38, 466.48],
    ["met5", 1.60, 507.28], ["met5", 5409.38, 507.28],
    ["met5", 1.60, 548.08], ["met5", 5409.38, 548.08],
    ["met5", 1.60, 588.88], ["met5", 5409.38, 588.88],
    ["met5", 1.60, 629.68], ["met5", 5409.38, 629.68],
    ["met5", 1.60, 670.48], ["met5", 5409.38, 670.48],
    ["met5", 1.60, 711.28], ["met5", 5409.38, 711.28],
    ["met5", 1.60, 752.08], ["met5", 5409.38, 752.08],
    ["met5", 1.60, 792.88], ["met5", 5409.38, 792.88],
    ["met5", 1.60, 833.68], ["met5", 5409.38, 833.68],
    ["met5", 1.60, 874.48], ["met5", 5409.38, 874.48],
    ["met5", 1.60, 915.28], ["met5", 5409.38, 915.28],
    ["met5", 1.60, 956.08], ["met5", 5409.38, 956.08],
    ["met5", 1.60, 996.88], ["met5", 5409.38, 996.88],
    ["met5", 1.60, 1037.68], ["met5", 5409.38, 1037.68],
    ["met5", 1.60, 1078.48], ["met5", 5409.38, 1078.48],
    ["met5", 1.60, 1119.28], ["met5", 5409.38, 1119.28],
    ["met5", 1.60, 1160.08], ["met5", 5409.38, 1160.08],
]
VPWR = [
    ["met5", 1.60, 64.88], ["met5", 5409.38, 64.88],
    ["met5", 1.60, 105.68], ["met5", 5409.38, 105.68],
    ["met5", 1.60, 146.48], ["met5", 5409.38, 146.48],
    ["met5", 1.60, 187.28], ["met5", 5409.38, 187.28],
    ["met5", 1.60, 228.08], ["met5", 5409.38, 228.08],
    ["met5", 1.60, 268.88], ["met5", 5409.38, 268.88],
    ["met5", 1.60, 309.68], ["met5", 5409.38, 309.68],
    ["met5", 1.60, 350.48], ["met5", 5409.38, 350.48],
    ["met5", 1.60, 391.28], ["met5", 5409.38, 391.28],
    ["met5", 1.60, 432.08], ["met5", 5409.38, 432.08],
    ["met5", 1.60, 472.88], ["met5", 5409.38, 472.88],
    ["met5", 1.60, 513.68], ["met5", 5409.38, 513.68],
    ["met5", 1.60, 554.48], ["met5", 5409.38, 554.48],
    ["met5", 1.60, 595.28], ["met5", 5409.38, 595.28],
    ["met5", 1.60, 636.08], ["met5", 5409.38, 636.08],
    ["met5", 1.60, 676.88], ["met5", 5409.38, 676.88],
    ["met5", 1.60, 717.68], ["met5", 5409.38, 717.68],
    ["met5", 1.60, 758.48], ["met5", 5409.38, 758.48],
    ["met5", 1.60, 799.28], ["met5", 5409.38, 799.28],
    ["met5", 1.60, 840.08], ["met5", 5409.38, 840.08],
    ["met5", 1.60, 880.88], ["met5", 5409.38, 880.88],
    ["met5", 1.60, 921.68], ["met5", 5409.38, 921.68],
    ["met5", 1.60, 962.48], ["met5", 5409.38, 962.48],
    ["met5", 1.60, 1003.28], ["met5", 5409.38, 1003.28],
    ["met5", 1.60, 1044.08], ["met5", 5409.38, 1044.08],
    ["met5", 1.60, 1084.88], ["met5", 5409.38, 1084.88],
    ["met5", 1.60, 1125.68], ["met5", 5409.38, 1125.68],
    ["met5", 1.60, 1166.48], ["met5", 5409.38, 1166.48],
]
