include = ["signoff/drd_top.limits.toml", "signoff/drd_top_common.toml"]
design = "designs/drd_top_eco.json"

[files]
synth = "build/drd_top_eco/synth/drd_top.v"
def = "build/drd_top_eco/final.def"
gds = "build/drd_top_eco/final.gds"

# release 1.0's routed top, which the ECO starts from; only the patch's own
# cells, the old cones' gates that it sweeps and the fill around them change
[frozen]
start = "build/drd_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["TopMetal1"]
# the swept gates, printed by make eco-except from the ECO's list of removed cells
except = [
  "_12013_", "_12014_", "_12015_", "_12016_", "_12017_", "_12018_", "_12019_", "_12020_",
  "_12021_", "_12022_", "_12023_", "_12024_", "_12025_", "_12026_", "_12027_", "_12028_",
  "_12029_", "_12030_", "_12031_", "_12032_", "_12033_", "_12034_", "_12035_", "_12036_",
  "_12037_", "_12038_", "_12039_", "_12040_", "_12041_", "_12042_", "_12043_", "_12044_",
  "_12045_", "_12046_", "_12047_", "_12048_", "_12049_", "_12050_", "_12051_", "_12052_",
  "_12154_", "_12156_", "_12158_", "_12159_", "_12160_", "_12161_", "_12163_", "_12164_",
  "_12165_", "_12166_", "_12167_", "_12168_", "_12169_", "_12170_", "_12172_", "_12173_",
  "_12174_", "_12175_", "_12177_", "_12178_", "_12179_", "_12180_", "_12181_", "_12182_",
  "_12183_", "_12184_", "_12185_", "_12186_", "_12187_", "_12188_", "_12189_", "_12196_",
  "_12197_", "_12198_", "_12199_", "_12200_", "_12201_", "_12202_", "_12203_", "_12204_",
  "_12205_", "_12206_", "_12207_", "_12208_", "_12209_", "_12210_", "_12211_", "_12212_",
  "_12213_", "_12214_", "_12215_", "_12216_", "_12217_", "_12218_", "_12219_", "_12220_",
  "_12221_", "_12222_", "_12223_", "_12224_", "_12225_", "_12226_", "_12227_", "_12228_",
  "_12229_", "_12234_", "_12236_", "_12237_", "_12238_", "_12239_", "_12240_", "_12241_",
  "_12242_", "_12243_", "_12244_", "_12245_", "_12246_", "_12247_", "_12248_", "_12249_",
  "_12250_", "_12251_", "_12252_", "_12253_", "_12254_", "_12255_", "_12256_", "_12257_",
  "_12258_", "_12259_", "_12260_", "_12261_", "_12262_", "_12263_", "_12264_", "_12265_",
  "_12266_", "_12267_", "_12268_", "_12269_", "_12343_", "_12344_", "_12346_", "_12347_",
  "_12348_", "_12349_", "_12351_", "_12352_", "_12353_", "_12354_", "_12355_", "_12356_",
  "_12357_", "_12358_", "_12360_", "_12361_", "_12362_", "_12363_", "_12365_", "_12366_",
  "_12367_", "_12368_", "_12369_", "_12370_", "_12371_", "_12372_", "_12373_", "_12374_",
  "_12375_", "_12376_", "_12377_", "_12379_", "_12380_", "_12381_", "_12382_", "_12383_",
  "_12384_", "_12385_", "_12386_", "_12387_", "_12388_", "_12389_", "_12390_", "_12391_",
  "_12392_", "_12393_", "_12394_", "_12395_", "_12396_", "_12397_", "_12398_", "_12399_",
  "_12400_", "_12401_", "_12402_", "_12403_", "_12404_", "_12405_", "_12406_", "_12407_",
  "_12408_", "_12409_", "_12410_", "_12411_", "_12414_", "_12415_", "_12416_", "_12417_",
  "_12418_", "_12419_", "_12420_", "_12421_", "_12422_", "_12423_", "_12424_", "_12425_",
  "_12426_", "_12427_", "_12428_", "_12430_", "_12431_", "_12432_", "_12433_", "_12434_",
  "_12435_", "_12436_", "_12437_", "_12438_", "_12439_", "_12440_", "_12441_", "_12442_",
  "_12443_", "_12444_", "_12445_", "_12446_", "_12448_", "_12449_", "_12450_", "_12451_",
  "_12452_", "_12453_", "_12454_", "_12455_", "_12456_", "_12457_", "_12458_", "_12459_",
  "_12460_", "_12461_", "_12462_", "_12463_", "_12464_", "_12465_", "_12466_", "_12467_",
  "_12468_", "_12469_", "_12470_", "_12471_", "_12472_", "_12473_", "_12474_", "_12475_",
  "_12476_", "_12477_", "_12478_", "_12479_", "_12480_", "_12482_", "_12483_", "_12484_",
  "_12485_", "_12486_", "_12487_", "_12488_", "_12489_", "_12490_", "_12491_", "_12492_",
  "_12493_", "_12494_", "_12495_", "_12496_", "_12497_", "_12498_", "_12499_", "_12500_",
  "_12501_", "_12502_", "_12503_", "_12504_", "_12505_", "_12506_", "_12507_", "_12508_",
  "_12509_", "_12510_", "_12511_", "_12512_", "_12513_", "_12514_", "_12515_", "_12516_",
  "_12517_", "_12518_", "_12519_", "_12520_", "_12521_", "_12522_", "_12523_", "_12524_",
  "_12525_", "_12526_", "_12527_", "_12528_", "_12529_", "_12530_", "_12531_", "_12532_",
  "_12533_", "_12534_", "_12535_", "_12536_", "_12537_", "_12538_", "_12539_", "_12540_",
  "_12541_", "_12542_", "_12543_", "_12544_", "_12545_", "_12546_", "_12547_", "_12548_",
  "_12549_", "_12550_", "_12551_", "_12552_", "_12553_", "_12554_", "_12555_", "_12556_",
  "_12557_", "_12558_", "_12559_", "_12560_", "_12561_", "_12562_", "_12563_", "_12564_",
  "_12565_", "_12566_", "_12567_", "_12568_", "_12569_", "_12570_", "_12571_", "_12572_",
  "_12573_", "_12574_", "_12575_", "_12576_", "_12577_", "_12578_", "_12579_", "_12580_",
  "_12581_", "_12582_", "_12583_", "_12584_", "_12585_", "_12586_", "_12587_", "_12588_",
  "_12589_", "_12590_", "_12591_", "_12592_", "_12593_", "_12594_", "_12595_", "_12596_",
  "_12597_", "_12598_", "_12599_", "_12600_", "_12601_", "_12602_", "_12603_", "_12604_",
  "_12605_", "_12606_", "_12607_", "_12608_", "_12609_", "_12610_", "_12611_", "_12612_",
  "_12613_", "_12614_", "_12615_", "_12616_", "_12617_", "_12618_", "_12619_", "_12620_",
  "_12621_", "_12622_", "_12623_", "_12624_", "_12625_", "_12626_", "_12627_", "_12628_",
  "_12629_", "_12630_", "_12631_", "_12632_", "_12633_", "_12634_", "_12635_", "_12636_",
  "_12637_", "_12638_", "_12639_", "_12640_", "_12641_", "_12642_", "_12643_", "_12644_",
  "_12645_", "_12646_", "_12647_", "_12648_", "_12649_", "_12650_", "_12651_", "_12652_",
  "_12653_", "_12654_", "_12655_", "_12656_", "_12657_", "_12658_", "_12659_", "_12660_",
  "_12661_", "_12662_", "_12663_", "_12664_", "_12665_", "_12666_", "_12667_", "_12668_",
  "_12669_", "_12670_", "_12671_", "_12672_", "_12673_", "_12674_", "_12675_", "_12676_",
  "_12677_", "_12678_", "_12679_", "_12680_", "_12681_", "_12682_", "_12683_", "_12684_",
  "_12685_", "_12686_", "_12687_", "_12688_", "_12689_", "_12690_", "_12691_", "_12692_",
  "_12693_", "_12694_", "_12695_", "_12696_", "_12697_", "_12698_", "_12699_", "_12700_",
  "_12701_", "_12702_", "_12703_", "_12704_", "_12705_", "_12706_", "_12707_", "_12708_",
  "_12709_", "_12710_", "_12711_", "_12712_", "_12713_", "_12714_", "_12715_", "_12716_",
  "_12717_", "_12718_", "_12719_", "_12720_", "_12721_", "_12722_", "_12723_", "_12724_",
  "_12725_", "_12726_", "_12727_", "_12728_", "_12729_", "_12730_", "_12731_", "_12732_",
  "_12733_", "_12734_", "_12735_", "_12736_", "_12737_", "_12738_", "_12739_", "_12740_",
  "_12741_", "_12742_", "_12743_", "_12744_", "_12745_", "_12746_", "_12747_", "_12748_",
  "_12749_", "_12750_", "_12751_", "_12752_", "_12753_", "_12754_", "_12755_", "_12756_",
  "_12757_", "_12758_", "_12759_", "_12760_", "_12761_", "_12762_", "_12763_", "_12764_",
  "_12765_", "_12766_", "_12767_", "_12768_", "_12769_", "_12770_", "_12771_", "_12772_",
  "_12773_", "_12774_", "_12775_", "_12776_", "_12777_", "_12778_", "_12779_", "_12780_",
  "_12781_", "_12782_", "_12783_", "_12784_", "_12785_", "_12786_", "_12787_", "_12788_",
  "_12789_", "_12790_", "_12791_", "_12792_", "_12793_", "_12794_", "_12795_", "_12796_",
  "_12797_", "_12798_", "_12799_", "_12800_", "_12801_", "_12802_", "_12803_", "_12804_",
  "_12805_", "_12806_", "_12807_", "_12808_", "_12809_", "_12810_", "_12811_", "_12812_",
  "_12813_", "_12814_", "_12815_", "_12816_", "_12817_", "_12818_", "_12819_", "_12820_",
  "_12821_", "_12822_", "_12823_", "_12824_", "_12825_", "_12826_", "_12827_", "_12828_",
  "_12829_", "_12830_", "_12831_", "_12832_", "_12833_", "_12834_", "_12835_", "_12836_",
  "_12837_", "_12838_", "_12839_", "_12840_", "_12841_", "_12842_", "_12843_", "_12844_",
  "_12845_", "_12846_", "_12847_", "_12848_", "_12849_", "_12850_", "_12851_", "_12852_",
  "_12853_", "_12854_", "_12855_", "_12856_", "_12857_", "_12858_", "_12859_", "_12860_",
  "_12861_", "_12862_", "_12863_", "_12864_", "_12865_", "_12866_", "_12867_", "_12868_",
  "_12869_", "_12870_", "_12871_", "_12872_", "_12873_", "_12874_", "_12875_", "_12876_",
  "_12877_", "_12878_", "_12879_", "_12880_", "_12881_", "_12882_", "_12883_", "_12884_",
  "_12885_", "_12886_", "_12887_", "_12888_", "_12889_",
]
reason = "fill is taken out before the new cells are legalized and put back after routing, and the old cones' gates that drive nothing once the changed registers take their new cones are removed"

# the patch's size, bounded in the specification's section on the ECO
[[goal]]
figure = "cells_added"
max = 1008

[[goal]]
figure = "cells_removed"
max = 1008

[[goal]]
figure = "nets_rerouted"
max = 4032
