include = "signoff/isopod_rss.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth.v"
def = "build/flow/results/6_final.def"
gds = "build/flow/results/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/isopod_rss_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/isopod_rss_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops and their chains are inserted after synthesis; functional mode holds scan_en and scan_mode at 0"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset from the controller, released through the two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizer in test, so rst_n reaches the reset logic directly while shifting"

[[allow]]
what = "unread_input"
names = ["m_axi_rdata[0]", "m_axi_rdata[1]", "m_axi_rdata[2]", "m_axi_rdata[3]", "m_axi_rdata[4]", "m_axi_rdata[5]", "m_axi_rdata[64]", "m_axi_rdata[65]", "m_axi_rdata[66]", "m_axi_rdata[67]", "m_axi_rdata[68]", "m_axi_rdata[69]", "m_axi_rdata[70]", "m_axi_rdata[71]", "m_axi_rdata[72]", "m_axi_rdata[73]", "m_axi_rdata[74]", "m_axi_rdata[75]", "m_axi_rdata[76]", "m_axi_rdata[77]", "m_axi_rdata[78]", "m_axi_rdata[79]", "m_axi_rdata[80]", "m_axi_rdata[81]", "m_axi_rdata[82]", "m_axi_rdata[83]", "m_axi_rdata[84]", "m_axi_rdata[85]", "m_axi_rdata[86]", "m_axi_rdata[87]", "m_axi_rdata[88]", "m_axi_rdata[89]", "m_axi_rdata[90]", "m_axi_rdata[91]", "m_axi_rdata[92]", "m_axi_rdata[93]", "m_axi_rdata[94]", "m_axi_rdata[95]", "m_axi_rdata[96]", "m_axi_rdata[97]", "m_axi_rdata[98]", "m_axi_rdata[99]", "m_axi_rdata[100]", "m_axi_rdata[101]", "m_axi_rdata[102]", "m_axi_rdata[103]", "m_axi_rdata[104]", "m_axi_rdata[105]", "m_axi_rdata[106]", "m_axi_rdata[107]", "m_axi_rdata[108]", "m_axi_rdata[109]", "m_axi_rdata[110]", "m_axi_rdata[111]", "m_axi_rdata[112]", "m_axi_rdata[113]", "m_axi_rdata[114]", "m_axi_rdata[115]", "m_axi_rdata[116]", "m_axi_rdata[117]", "m_axi_rdata[118]", "m_axi_rdata[119]", "m_axi_rdata[120]", "m_axi_rdata[121]", "m_axi_rdata[122]", "m_axi_rdata[123]", "m_axi_rdata[124]", "m_axi_rdata[125]", "m_axi_rdata[126]", "m_axi_rdata[127]", "m_axi_rdata[128]", "m_axi_rdata[129]", "m_axi_rdata[130]", "m_axi_rdata[131]", "m_axi_rdata[132]", "m_axi_rdata[133]", "m_axi_rdata[192]", "m_axi_rdata[193]", "m_axi_rdata[194]", "m_axi_rdata[195]", "m_axi_rdata[196]", "m_axi_rdata[197]", "m_axi_rdata[198]", "m_axi_rdata[199]", "m_axi_rdata[200]", "m_axi_rdata[201]", "m_axi_rdata[202]", "m_axi_rdata[203]", "m_axi_rdata[204]", "m_axi_rdata[205]", "m_axi_rdata[206]", "m_axi_rdata[207]", "m_axi_rdata[208]", "m_axi_rdata[209]", "m_axi_rdata[210]", "m_axi_rdata[211]", "m_axi_rdata[212]", "m_axi_rdata[213]", "m_axi_rdata[214]", "m_axi_rdata[215]", "m_axi_rdata[216]", "m_axi_rdata[217]", "m_axi_rdata[218]", "m_axi_rdata[219]", "m_axi_rdata[220]", "m_axi_rdata[221]", "m_axi_rdata[222]", "m_axi_rdata[223]", "m_axi_rdata[224]", "m_axi_rdata[225]", "m_axi_rdata[226]", "m_axi_rdata[227]", "m_axi_rdata[228]", "m_axi_rdata[229]", "m_axi_rdata[230]", "m_axi_rdata[231]", "m_axi_rdata[232]", "m_axi_rdata[233]", "m_axi_rdata[234]", "m_axi_rdata[235]", "m_axi_rdata[236]", "m_axi_rdata[237]", "m_axi_rdata[238]", "m_axi_rdata[239]", "m_axi_rdata[240]", "m_axi_rdata[241]", "m_axi_rdata[242]", "m_axi_rdata[243]", "m_axi_rdata[244]", "m_axi_rdata[245]", "m_axi_rdata[246]", "m_axi_rdata[247]", "m_axi_rdata[248]", "m_axi_rdata[249]", "m_axi_rdata[250]", "m_axi_rdata[251]", "m_axi_rdata[252]", "m_axi_rdata[253]", "m_axi_rdata[254]", "m_axi_rdata[255]", "m_axi_rdata[256]", "m_axi_rdata[257]", "m_axi_rdata[258]", "m_axi_rdata[259]", "m_axi_rdata[260]", "m_axi_rdata[261]", "m_axi_rdata[320]", "m_axi_rdata[321]", "m_axi_rdata[322]", "m_axi_rdata[323]", "m_axi_rdata[324]", "m_axi_rdata[325]", "m_axi_rdata[326]", "m_axi_rdata[327]", "m_axi_rdata[328]", "m_axi_rdata[329]", "m_axi_rdata[330]", "m_axi_rdata[331]", "m_axi_rdata[332]", "m_axi_rdata[333]", "m_axi_rdata[334]", "m_axi_rdata[335]", "m_axi_rdata[336]", "m_axi_rdata[337]", "m_axi_rdata[338]", "m_axi_rdata[339]", "m_axi_rdata[340]", "m_axi_rdata[341]", "m_axi_rdata[342]", "m_axi_rdata[343]", "m_axi_rdata[344]", "m_axi_rdata[345]", "m_axi_rdata[346]", "m_axi_rdata[347]", "m_axi_rdata[348]", "m_axi_rdata[349]", "m_axi_rdata[350]", "m_axi_rdata[351]", "m_axi_rdata[352]", "m_axi_rdata[353]", "m_axi_rdata[354]", "m_axi_rdata[355]", "m_axi_rdata[356]", "m_axi_rdata[357]", "m_axi_rdata[358]", "m_axi_rdata[359]", "m_axi_rdata[360]", "m_axi_rdata[361]", "m_axi_rdata[362]", "m_axi_rdata[363]", "m_axi_rdata[364]", "m_axi_rdata[365]", "m_axi_rdata[366]", "m_axi_rdata[367]", "m_axi_rdata[368]", "m_axi_rdata[369]", "m_axi_rdata[370]", "m_axi_rdata[371]", "m_axi_rdata[372]", "m_axi_rdata[373]", "m_axi_rdata[374]", "m_axi_rdata[375]", "m_axi_rdata[376]", "m_axi_rdata[377]", "m_axi_rdata[378]", "m_axi_rdata[379]", "m_axi_rdata[380]", "m_axi_rdata[381]", "m_axi_rdata[382]", "m_axi_rdata[383]", "m_axi_rdata[384]", "m_axi_rdata[385]", "m_axi_rdata[386]", "m_axi_rdata[387]", "m_axi_rdata[388]", "m_axi_rdata[389]", "m_axi_rdata[448]", "m_axi_rdata[449]", "m_axi_rdata[450]", "m_axi_rdata[451]", "m_axi_rdata[452]", "m_axi_rdata[453]", "m_axi_rdata[454]", "m_axi_rdata[455]", "m_axi_rdata[456]", "m_axi_rdata[457]", "m_axi_rdata[458]", "m_axi_rdata[459]", "m_axi_rdata[460]", "m_axi_rdata[461]", "m_axi_rdata[462]", "m_axi_rdata[463]", "m_axi_rdata[464]", "m_axi_rdata[465]", "m_axi_rdata[466]", "m_axi_rdata[467]", "m_axi_rdata[468]", "m_axi_rdata[469]", "m_axi_rdata[470]", "m_axi_rdata[471]", "m_axi_rdata[472]", "m_axi_rdata[473]", "m_axi_rdata[474]", "m_axi_rdata[475]", "m_axi_rdata[476]", "m_axi_rdata[477]", "m_axi_rdata[478]", "m_axi_rdata[479]", "m_axi_rdata[480]", "m_axi_rdata[481]", "m_axi_rdata[482]", "m_axi_rdata[483]", "m_axi_rdata[484]", "m_axi_rdata[485]", "m_axi_rdata[486]", "m_axi_rdata[487]", "m_axi_rdata[488]", "m_axi_rdata[489]", "m_axi_rdata[490]", "m_axi_rdata[491]", "m_axi_rdata[492]", "m_axi_rdata[493]", "m_axi_rdata[494]", "m_axi_rdata[495]", "m_axi_rdata[496]", "m_axi_rdata[497]", "m_axi_rdata[498]", "m_axi_rdata[499]", "m_axi_rdata[500]", "m_axi_rdata[501]", "m_axi_rdata[502]", "m_axi_rdata[503]", "m_axi_rdata[504]", "m_axi_rdata[505]", "m_axi_rdata[506]", "m_axi_rdata[507]", "m_axi_rdata[508]", "m_axi_rdata[509]", "m_axi_rdata[510]", "m_axi_rdata[511]"]
reason = "descriptor bytes 8 to 15 are not read, and buffer addresses are 64-byte aligned, so bits 5:0 of each descriptor's address are ignored (interface, Descriptors and completions)"

[[allow]]
what = "unread_input"
names = ["m_axi_bid", "m_axi_rlast"]
reason = "every write uses ID 0 and every read is one beat, so the response ID and the last flag carry nothing"

[[allow]]
what = "unread_input"
names = ["rx_tkeep[0]"]
reason = "the last beat keeps bytes from byte 0 and holds at least one byte, so its byte count follows from the highest set keep bit and bit 0 decides nothing"

[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_araddr[5]", "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]", "m_axi_awaddr[5]"]
reason = "read and write addresses are 64-byte aligned (interface, Frames and buffers)"

[[allow]]
what = "constant_output"
names = ["m_axi_awlen", "m_axi_arlen", "m_axi_awsize", "m_axi_arsize", "m_axi_awburst", "m_axi_arburst", "m_axi_awid", "m_axi_arid[3]", "m_axi_wlast"]
reason = "every transfer is one 64-byte INCR beat, so every write beat is its last; writes use ID 0 and reads the slice number (0 to 3), whose top ID bit is tied; bit 2 comes from the read skid register's unused slice bit, which synthesis keeps"

[[retimed]]
registers = ["u_issuer.queue_address*", "u_issuer.u_aw.main_data*", "u_issuer.u_aw.spare_data*"]
reason = "synthesis merges and renames the writeback queue's address bits and the write-address skid data, which the register-by-register comparison cannot follow; the equivalence tool proves the final netlist equal to the RTL (make equivalence)"

[[fault]]
patch = "tests/faults/writeback_due_late.patch"
fails = "bench:run/test=latency"

[[fault]]
patch = "tests/faults/writeback_next_due_late.patch"
fails = "bench:run/test=latency"

[power]
workload = "test=workload"
