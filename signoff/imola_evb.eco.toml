# imola_evb release 1.1: the order-queue ECO of the release 1.0 top, under the top's locked limits
include = ["signoff/imola_evb.limits.toml", "signoff/imola_evb.eco.base.toml", "signoff/imola_evb.common.toml"]

# Over 10,000 cells the kit's extra DRC rules run as at a release: left out here, as for the top
[decks]
extra_rules = false

# The ECO's own targets
# Triggers sent during a link stall of more than 509 BX, with fragments longer than an ingress FIFO, that
# come out neither expired nor dropped: every context of a slice, where release 1.0 keeps 8
[[goal]]
figure = "bench_stall_triggers_kept"
min = 9

# Cells added to the release's top: the netlist patch's 1,752, two leaf buffers for each of the 64 new
# clock gates and 8 feed buffers, and at most 30% of the patch again in repair, hold and antenna cells
# (the release's own layout added 50% to its 15,722 synthesized cells, over nets of all lengths)
[[goal]]
figure = "cells_added"
max = 2450

# The ECO's layout against the release 1.0 top
[frozen]
start = "build/imola_evb/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the patch replaces the order queue's read select, count and ready logic and the merge's and trigger queue's logic that reads them; the release cells that drive nothing afterwards are removed"
# Cells that the patch removes, written by scripts/eco_except.py (make eco-except) from the patch
except = [
    "_10852_", "_10854_", "_10856_", "_10859_", "_10860_", "_10861_", "_10873_", "_10882_",
    "_10883_", "_10928_", "_10929_", "_10930_", "_10931_", "_11178_", "_11179_", "_11180_",
    "_11195_", "_11196_", "_11197_", "_11198_", "_11199_", "_11200_", "_11204_", "_11205_",
    "_11237_", "_14181_", "_14210_", "_14211_", "_14213_", "_14214_", "_14215_", "_15203_",
    "_15204_", "_15206_", "_15207_", "_15208_", "_15210_", "_15211_", "_15212_", "_15213_",
    "_15214_", "_15215_", "_15216_", "_15217_", "_15218_", "_15219_", "_15220_", "_15221_",
    "_15222_", "_15223_", "_15224_", "_15225_", "_15226_", "_15227_", "_15228_", "_15229_",
    "_15230_", "_15231_", "_15232_", "_15235_", "_15236_", "_15239_", "_15243_", "_15246_",
    "_15249_", "_15250_", "_15251_", "_15252_", "_15253_", "_15254_", "_15255_", "_15256_",
    "_15257_", "_15258_", "_15259_", "_15260_", "_15261_", "_15262_", "_15263_", "_15264_",
    "_15265_", "_15266_", "_15267_", "_15268_", "_15269_", "_15270_", "_15271_", "_15272_",
    "_15273_", "_15274_", "_15277_", "_15280_", "_15283_", "_15284_", "_15286_", "_15288_",
    "_15290_", "_15292_", "_15293_", "_15294_", "_15295_", "_15296_", "_15297_", "_15298_",
    "_15299_", "_15300_", "_15301_", "_15302_", "_15303_", "_15304_", "_15305_", "_15308_",
    "_15310_", "_15312_", "_15313_", "_15314_", "_15316_", "_15317_", "_15319_", "_15321_",
    "_15322_", "_15323_", "_15324_", "_15325_", "_15326_", "_15328_", "_15329_", "_15330_",
    "_15331_", "_15332_", "_15333_", "_15334_", "_15335_", "_15532_", "_15533_", "_15555_",
    "_15556_", "_15557_", "_15558_", "_15559_", "_15560_", "_15561_", "_15562_", "_15563_",
    "_15564_", "_15565_", "_15566_", "_15567_", "_15568_", "_15569_", "_15570_", "_15573_",
    "_15574_", "_15575_", "_15576_", "_15577_", "_15578_", "_15579_", "_15580_", "_15581_",
    "_15582_", "_15583_", "_15595_", "_15638_", "_17266_", "_17268_", "_17270_", "_17272_",
    "_17273_", "_17274_", "_17276_", "_17278_", "_17280_", "_17281_", "_17307_", "_17308_",
    "_17309_", "_17310_", "_17343_", "_17370_", "_17371_", "_17372_", "_17373_", "_17374_",
    "_17375_", "_17376_", "_17377_", "_17378_", "_17379_", "_17380_", "_17381_", "_17382_",
    "_17407_", "_17432_", "_17434_", "_17436_", "_17437_", "_17438_", "_17439_", "_17440_",
    "_17441_", "_17442_", "_17443_", "_17446_", "_17447_", "_17448_", "_17464_", "_17465_",
    "_17466_", "_17467_", "_17468_", "_17470_", "_17472_", "_17474_", "_17476_", "_17477_",
    "_17508_", "_17509_", "_17510_", "_17511_", "_17528_", "_17530_", "_17531_", "_17533_",
    "_17534_", "_17535_", "_17536_", "_17537_", "_17538_", "_17539_", "_17545_", "_17566_",
    "_17567_", "_17568_", "_17584_", "_17585_", "_17586_", "_17587_", "_17588_", "_17589_",
    "_17590_", "_17591_", "_17592_", "_17593_", "_17619_", "_17620_", "_17621_", "_17622_",
    "_17638_", "_17639_", "_17641_", "_17642_", "_17643_", "_17644_", "_17645_", "_17646_",
    "_17647_", "_17648_", "_17674_", "_17675_", "_17676_", "_17677_", "_17710_", "_17711_",
    "_17712_", "_17713_", "_17714_", "_17715_", "_17716_", "_17717_", "_17718_", "_17719_",
    "_17720_", "_17727_", "_17735_", "_17736_", "_17753_", "_17754_", "_17755_", "_17756_",
    "_17757_", "_17758_", "_17759_", "_17760_", "_17761_", "_17762_", "_17790_", "_17791_",
    "_17792_", "_17793_", "_17816_", "_17817_", "_17818_", "_17819_", "_17820_", "_17821_",
    "_17822_", "_17823_", "_17824_", "_17825_", "_17826_", "_17833_", "_17849_", "_17850_",
    "_17871_", "_17872_", "_17873_", "_17874_", "_17875_", "_17876_", "_17877_", "_17878_",
    "_17879_", "_17880_", "_17881_", "_17887_", "_17905_", "_17906_", "_17922_", "_17923_",
    "_17924_", "_17925_", "_17926_", "_17927_", "_17928_", "_17929_", "_17930_", "_17931_",
    "_17936_", "_17957_", "_17958_", "_17959_", "_17960_", "_17961_", "_17962_", "_17963_",
    "_17964_", "_17966_", "_17967_", "_17968_", "_17969_", "_17970_", "_17996_", "_17997_",
    "_18013_", "_18014_", "_18030_", "_18031_", "_18032_", "_18033_", "_18034_", "_18035_",
    "_18036_", "_18037_", "_18038_", "_18039_", "_18044_", "_18065_", "_18066_", "_18067_",
    "_18068_", "_18084_", "_18085_", "_18086_", "_18087_", "_18088_", "_18089_", "_18090_",
    "_18091_", "_18092_", "_18093_", "_18098_", "_18119_", "_18120_", "_18121_", "_18122_",
    "_18143_", "_18159_", "_18164_", "_18165_", "_18166_", "_18167_", "_18168_", "_18169_",
    "_18170_", "_18171_", "_18172_", "_18173_", "_18174_", "_18175_", "_18176_", "_18197_",
    "_18198_", "_18199_", "_18200_", "_18201_", "_18202_", "_18203_", "_18204_", "_18205_",
    "_18206_", "_18207_", "_18213_", "_18224_", "_18228_", "_18231_", "_18251_", "_18252_",
    "_18274_", "_18275_", "_18276_", "_18277_", "_18278_", "_18279_", "_18280_", "_18281_",
    "_18282_", "_18283_", "_18289_", "_18300_", "_18304_", "_18305_", "_18306_", "_18327_",
    "_18338_", "_18349_", "_18350_", "_18351_", "_18372_", "_18383_", "_18384_", "_18406_",
    "_18417_", "_18428_", "_18429_", "_18430_", "_18451_", "_18462_", "_18473_", "_18474_",
    "_18475_", "_18517_", "_18518_", "_18519_", "_18520_", "_18521_", "_18565_", "_18586_",
    "_18597_", "_18608_", "_18609_", "_18610_", "_18653_", "_18654_", "_18826_", "_18827_",
    "_18830_", "_18835_", "_18837_", "_18838_", "_18839_", "_18840_", "_18841_", "_18842_",
    "_18843_", "_18848_", "_18863_", "_18865_", "_18866_", "_18867_", "_18868_", "_18869_",
    "_18870_", "_18998_", "_19000_", "_19066_", "_19067_", "_19068_", "_19070_", "_19073_",
    "_19074_", "_19075_", "_19076_", "_19077_", "_19123_", "_19124_", "_19147_", "_19505_",
    "_19506_", "_19507_", "_19508_", "_19509_", "_19510_", "_19511_", "_19512_", "_19513_",
    "_19514_", "_19515_", "_19516_", "_19517_", "_19518_", "_19519_", "_19520_", "_19521_",
    "_19522_", "_19523_", "_19524_", "_19525_", "_19526_", "_19527_", "_19528_", "_19529_",
    "_19530_", "_19531_", "_19532_", "_19533_", "_19534_", "_19535_", "_19536_", "_19537_",
    "_19538_", "_19539_", "_19540_", "_19541_", "_19542_", "_19543_", "_19544_", "_19545_",
    "_19546_", "_19547_", "_19548_", "_19549_", "_19550_", "_19551_", "_19552_", "_19553_",
    "_19554_", "_19555_", "_19556_", "_19557_", "_19558_", "_19559_", "_19560_", "_19561_",
    "_19562_", "_19563_", "_19564_", "_19565_", "_19566_", "_19567_", "_19568_", "_19569_",
    "_19570_", "_19571_", "_19572_", "_19573_", "_19574_", "_19575_", "_19576_", "_19577_",
    "_19578_", "_19579_", "_19580_", "_19581_", "_19582_", "_19583_", "_19584_", "_19585_",
    "_19586_", "_19587_", "_19588_", "_19589_", "_19590_", "_19591_", "_19592_", "_19593_",
    "_19594_", "_19595_", "_19596_", "_19597_", "_19598_", "_19599_", "_19600_", "_19601_",
    "_19602_", "_19603_", "_19604_", "_19605_", "_19606_", "_19607_", "_19608_", "_19609_",
    "_19610_", "_19611_", "_19612_", "_19613_", "_19614_", "_19615_", "_19616_", "_19617_",
    "_19618_", "_19619_", "_19620_", "_19621_", "_19622_", "_19623_", "_19624_", "_19625_",
    "_19626_", "_19627_", "_19628_", "_19629_", "_19630_", "_19631_", "_19632_", "_19633_",
    "_19634_", "_19635_", "_19636_", "_19637_", "_19638_", "_19639_", "_19640_", "_19641_",
    "_19642_", "_19643_", "_19644_", "_19645_", "_19646_", "_19647_", "_19648_", "_19649_",
    "_19650_", "_19651_", "_19652_", "_19653_", "_19654_", "_19655_", "_19656_", "_19657_",
    "_19658_", "_19659_", "_19660_", "_19661_", "_19662_", "_19663_", "_19664_", "_19665_",
    "_19666_", "_19667_", "_19668_", "_19669_", "_19670_", "_19671_", "_19672_", "_19673_",
    "_19674_", "_19675_", "_19676_", "_19677_", "_19678_", "_19679_", "_19680_", "fanout7153",
    "fanout8889", "rebuffer2560", "rebuffer2561", "rebuffer2562", "rebuffer2563", "rebuffer2564", "rebuffer2565", "rebuffer2567",
    "rebuffer2568", "rebuffer2569", "rebuffer2570", "rebuffer2571", "rebuffer2572", "rebuffer2574", "rebuffer2669", "rebuffer2670",
    "rebuffer2671", "rebuffer2672", "rebuffer2674", "rebuffer2755", "rebuffer2915", "rebuffer2916", "rebuffer2917", "rebuffer2919",
    "rebuffer3214", "rebuffer3221", "rebuffer3222", "rebuffer3223", "rebuffer3224", "rebuffer3225", "rebuffer3226", "rebuffer3227",
    "rebuffer3228", "rebuffer3276", "rebuffer3277", "rebuffer3315", "rebuffer3316", "rebuffer3317", "rebuffer3427", "rebuffer3428",
    "rebuffer3429", "rebuffer3430", "rebuffer3431", "rebuffer3432", "rebuffer3433", "rebuffer3434", "rebuffer3435", "rebuffer3436",
    "rebuffer3500", "rebuffer3528", "rebuffer3529", "rebuffer3530", "rebuffer3531", "rebuffer3532", "rebuffer3533", "rebuffer3534",
    "rebuffer3535", "rebuffer3536", "rebuffer3537", "rebuffer3538", "rebuffer3539", "rebuffer3540", "rebuffer3544", "rebuffer3546",
    "rebuffer3547", "rebuffer3548", "rebuffer3549", "rebuffer3550", "rebuffer3552", "rebuffer3553", "rebuffer3554", "rebuffer3584",
    "rebuffer3585", "rebuffer3587", "rebuffer5887", "rebuffer5949", "rebuffer5967", "rebuffer5985", "rebuffer5986", "rebuffer7830",
    "rebuffer7831", "rebuffer7892", "rebuffer7893", "rebuffer7894", "rebuffer7895", "rebuffer7896", "rebuffer7897", "rebuffer7898",
    "rebuffer7899", "rebuffer7900", "rebuffer7901", "rebuffer7902", "rebuffer7903", "rebuffer7904", "rebuffer7905", "rebuffer7906",
    "rebuffer7907", "rebuffer7908", "rebuffer7909", "rebuffer7936", "rebuffer7937", "rebuffer7938", "rebuffer7939", "rebuffer7940",
    "rebuffer7941", "rebuffer8043", "rebuffer8044", "rebuffer8045", "rebuffer8046", "rebuffer8047", "rebuffer8048", "rebuffer8049",
    "rebuffer8050", "remap7356", "remap7366", "remap7368",
]
# End of the removed cells
