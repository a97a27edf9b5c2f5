include = "signoff/rae.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/rae/results/asap7/rae/base/1_2_yosys.v"
odb = "build/flow/rae/results/asap7/rae/eco/6_final.odb"
gds = "build/flow/rae/results/asap7/rae/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rae_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rae_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "rae_slice"
lef = "build/flow/rae_slice/abstract/rae_slice.lef"
gds = "build/flow/rae_slice/results/asap7/rae_slice/eco/6_final.gds"
lib = { slow = "build/flow/rae_slice/abstract/rae_slice_slow.lib", fast = "build/flow/rae_slice/abstract/rae_slice_fast.lib", typical = "build/flow/rae_slice/abstract/rae_slice_typ.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched on the database after synthesis"

# CONSTANT OUTPUTS AND UNREAD INPUTS
# The interface's fixed fields (Interface, AXI manager port and completion port).
[[allow]]
what = "constant_output"
names = ["axi_arlen", "axi_arsize", "axi_arburst", "axi_arlock", "axi_awlen", "axi_awsize", "axi_awburst", "axi_awlock"]
reason = "every access is one beat of a whole 64-byte line: length 0, size 64 bytes, incrementing burst, normal access"

[[allow]]
what = "constant_output"
names = ["axi_wstrb", "axi_wlast"]
reason = "a write-back writes the whole line in its single beat"

[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]"]
reason = "addresses are of 64-byte lines, so their low six bits are zero"

[[allow]]
what = "constant_output"
names = ["cpl_data[86]", "cpl_data[87]", "cpl_data[88]", "cpl_data[89]", "cpl_data[90]", "cpl_data[91]", "cpl_data[92]", "cpl_data[93]", "cpl_data[94]", "cpl_data[95]", "cpl_data[96]", "cpl_data[97]", "cpl_data[98]", "cpl_data[99]", "cpl_data[100]", "cpl_data[101]", "cpl_data[102]", "cpl_data[103]", "cpl_data[104]", "cpl_data[105]", "cpl_data[106]", "cpl_data[107]", "cpl_data[108]", "cpl_data[109]", "cpl_data[110]", "cpl_data[111]", "cpl_data[112]", "cpl_data[113]", "cpl_data[114]", "cpl_data[115]", "cpl_data[116]", "cpl_data[117]", "cpl_data[118]", "cpl_data[119]", "cpl_data[120]", "cpl_data[121]", "cpl_data[122]", "cpl_data[123]", "cpl_data[124]", "cpl_data[125]", "cpl_data[126]", "cpl_data[127]"]
reason = "the completion record fills bits 0 to 85 of cpl_data; bits 86 to 127 are reserved and read as zero"

[[allow]]
what = "unread_input"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "only bit 1 of a response is read: OKAY and EXOKAY count as success, SLVERR and DECERR as an error"

[[allow]]
what = "unread_input"
names = ["axi_rlast"]
reason = "every read is a single beat (length 0), so its one beat is always the last"

# BUMPS (written by scripts/bumps.py)
[power]
sources.VDD = [["M9", 8.56, 4.00], ["M9", 8.56, 10.00], ["M9", 8.56, 16.00], ["M9", 8.56, 44.00], ["M9", 8.56, 50.00], ["M9", 8.56, 56.00], ["M9", 8.56, 84.00], ["M9", 8.56, 90.00], ["M9", 8.56, 96.00], ["M9", 8.56, 124.00], ["M9", 8.56, 130.00], ["M9", 8.56, 136.00], ["M9", 8.56, 164.00], ["M9", 8.56, 170.00], ["M9", 8.56, 176.00], ["M9", 8.56, 204.00], ["M9", 8.56, 210.00], ["M9", 8.56, 216.00], ["M9", 8.56, 244.00], ["M9", 8.56, 250.00], ["M9", 8.56, 256.00], ["M9", 48.56, 24.00], ["M9", 48.56, 30.00], ["M9", 48.56, 36.00], ["M9", 48.56, 64.00], ["M9", 48.56, 70.00], ["M9", 48.56, 76.00], ["M9", 48.56, 104.00], ["M9", 48.56, 110.00], ["M9", 48.56, 116.00], ["M9", 48.56, 144.00], ["M9", 48.56, 150.00], ["M9", 48.56, 156.00], ["M9", 48.56, 184.00], ["M9", 48.56, 190.00], ["M9", 48.56, 196.00], ["M9", 48.56, 224.00], ["M9", 48.56, 230.00], ["M9", 48.56, 236.00], ["M9", 48.56, 264.00], ["M9", 48.56, 270.00], ["M9", 48.56, 276.00], ["M9", 88.56, 4.00], ["M9", 88.56, 10.00], ["M9", 88.56, 16.00], ["M9", 88.56, 44.00], ["M9", 88.56, 50.00], ["M9", 88.56, 56.00], ["M9", 88.56, 84.00], ["M9", 88.56, 90.00], ["M9", 88.56, 96.00], ["M9", 88.56, 124.00], ["M9", 88.56, 130.00], ["M9", 88.56, 136.00], ["M9", 88.56, 164.00], ["M9", 88.56, 170.00], ["M9", 88.56, 176.00], ["M9", 88.56, 204.00], ["M9", 88.56, 210.00], ["M9", 88.56, 216.00], ["M9", 88.56, 244.00], ["M9", 88.56, 250.00], ["M9", 88.56, 256.00], ["M9", 128.56, 24.00], ["M9", 128.56, 30.00], ["M9", 128.56, 36.00], ["M9", 128.56, 64.00], ["M9", 128.56, 70.00], ["M9", 128.56, 76.00], ["M9", 128.56, 104.00], ["M9", 128.56, 110.00], ["M9", 128.56, 116.00], ["M9", 128.56, 144.00], ["M9", 128.56, 150.00], ["M9", 128.56, 156.00], ["M9", 128.56, 184.00], ["M9", 128.56, 190.00], ["M9", 128.56, 196.00], ["M9", 128.56, 224.00], ["M9", 128.56, 230.00], ["M9", 128.56, 236.00], ["M9", 128.56, 264.00], ["M9", 128.56, 270.00], ["M9", 128.56, 276.00], ["M9", 168.56, 4.00], ["M9", 168.56, 10.00], ["M9", 168.56, 16.00], ["M9", 168.56, 44.00], ["M9", 168.56, 50.00], ["M9", 168.56, 56.00], ["M9", 168.56, 84.00], ["M9", 168.56, 90.00], ["M9", 168.56, 96.00], ["M9", 168.56, 124.00], ["M9", 168.56, 130.00], ["M9", 168.56, 136.00], ["M9", 168.56, 164.00], ["M9", 168.56, 170.00], ["M9", 168.56, 176.00], ["M9", 168.56, 204.00], ["M9", 168.56, 210.00], ["M9", 168.56, 216.00], ["M9", 168.56, 244.00], ["M9", 168.56, 250.00], ["M9", 168.56, 256.00], ["M9", 208.56, 24.00], ["M9", 208.56, 30.00], ["M9", 208.56, 36.00], ["M9", 208.56, 64.00], ["M9", 208.56, 70.00], ["M9", 208.56, 76.00], ["M9", 208.56, 104.00], ["M9", 208.56, 110.00], ["M9", 208.56, 116.00], ["M9", 208.56, 144.00], ["M9", 208.56, 150.00], ["M9", 208.56, 156.00], ["M9", 208.56, 184.00], ["M9", 208.56, 190.00], ["M9", 208.56, 196.00], ["M9", 208.56, 224.00], ["M9", 208.56, 230.00], ["M9", 208.56, 236.00], ["M9", 208.56, 264.00], ["M9", 208.56, 270.00], ["M9", 208.56, 276.00], ["M9", 248.56, 4.00], ["M9", 248.56, 10.00], ["M9", 248.56, 16.00], ["M9", 248.56, 44.00], ["M9", 248.56, 50.00], ["M9", 248.56, 56.00], ["M9", 248.56, 84.00], ["M9", 248.56, 90.00], ["M9", 248.56, 96.00], ["M9", 248.56, 124.00], ["M9", 248.56, 130.00], ["M9", 248.56, 136.00], ["M9", 248.56, 164.00], ["M9", 248.56, 170.00], ["M9", 248.56, 176.00], ["M9", 248.56, 204.00], ["M9", 248.56, 210.00], ["M9", 248.56, 216.00], ["M9", 248.56, 244.00], ["M9", 248.56, 250.00], ["M9", 248.56, 256.00], ["M9", 288.56, 24.00], ["M9", 288.56, 30.00], ["M9", 288.56, 36.00], ["M9", 288.56, 64.00], ["M9", 288.56, 70.00], ["M9", 288.56, 76.00], ["M9", 288.56, 104.00], ["M9", 288.56, 110.00], ["M9", 288.56, 116.00], ["M9", 288.56, 144.00], ["M9", 288.56, 150.00], ["M9", 288.56, 156.00], ["M9", 288.56, 184.00], ["M9", 288.56, 190.00], ["M9", 288.56, 196.00], ["M9", 288.56, 224.00], ["M9", 288.56, 230.00], ["M9", 288.56, 236.00], ["M9", 288.56, 264.00], ["M9", 288.56, 270.00], ["M9", 288.56, 276.00], ["M9", 328.56, 4.00], ["M9", 328.56, 10.00], ["M9", 328.56, 16.00], ["M9", 328.56, 44.00], ["M9", 328.56, 50.00], ["M9", 328.56, 56.00], ["M9", 328.56, 84.00], ["M9", 328.56, 90.00], ["M9", 328.56, 96.00], ["M9", 328.56, 124.00], ["M9", 328.56, 130.00], ["M9", 328.56, 136.00], ["M9", 328.56, 164.00], ["M9", 328.56, 170.00], ["M9", 328.56, 176.00], ["M9", 328.56, 204.00], ["M9", 328.56, 210.00], ["M9", 328.56, 216.00], ["M9", 328.56, 244.00], ["M9", 328.56, 250.00], ["M9", 328.56, 256.00], ["M9", 368.56, 24.00], ["M9", 368.56, 30.00], ["M9", 368.56, 36.00], ["M9", 368.56, 64.00], ["M9", 368.56, 70.00], ["M9", 368.56, 76.00], ["M9", 368.56, 104.00], ["M9", 368.56, 110.00], ["M9", 368.56, 116.00], ["M9", 368.56, 144.00], ["M9", 368.56, 150.00], ["M9", 368.56, 156.00], ["M9", 368.56, 184.00], ["M9", 368.56, 190.00], ["M9", 368.56, 196.00], ["M9", 368.56, 224.00], ["M9", 368.56, 230.00], ["M9", 368.56, 236.00], ["M9", 368.56, 264.00], ["M9", 368.56, 270.00], ["M9", 368.56, 276.00]]
sources.VSS = [["M9", 26.16, 24.00], ["M9", 26.16, 30.00], ["M9", 26.16, 36.00], ["M9", 26.16, 64.00], ["M9", 26.16, 70.00], ["M9", 26.16, 76.00], ["M9", 26.16, 104.00], ["M9", 26.16, 110.00], ["M9", 26.16, 116.00], ["M9", 26.16, 144.00], ["M9", 26.16, 150.00], ["M9", 26.16, 156.00], ["M9", 26.16, 184.00], ["M9", 26.16, 190.00], ["M9", 26.16, 196.00], ["M9", 26.16, 224.00], ["M9", 26.16, 230.00], ["M9", 26.16, 236.00], ["M9", 26.16, 264.00], ["M9", 26.16, 270.00], ["M9", 26.16, 276.00], ["M9", 66.16, 4.00], ["M9", 66.16, 10.00], ["M9", 66.16, 16.00], ["M9", 66.16, 44.00], ["M9", 66.16, 50.00], ["M9", 66.16, 56.00], ["M9", 66.16, 84.00], ["M9", 66.16, 90.00], ["M9", 66.16, 96.00], ["M9", 66.16, 124.00], ["M9", 66.16, 130.00], ["M9", 66.16, 136.00], ["M9", 66.16, 164.00], ["M9", 66.16, 170.00], ["M9", 66.16, 176.00], ["M9", 66.16, 204.00], ["M9", 66.16, 210.00], ["M9", 66.16, 216.00], ["M9", 66.16, 244.00], ["M9", 66.16, 250.00], ["M9", 66.16, 256.00], ["M9", 106.16, 24.00], ["M9", 106.16, 30.00], ["M9", 106.16, 36.00], ["M9", 106.16, 64.00], ["M9", 106.16, 70.00], ["M9", 106.16, 76.00], ["M9", 106.16, 104.00], ["M9", 106.16, 110.00], ["M9", 106.16, 116.00], ["M9", 106.16, 144.00], ["M9", 106.16, 150.00], ["M9", 106.16, 156.00], ["M9", 106.16, 184.00], ["M9", 106.16, 190.00], ["M9", 106.16, 196.00], ["M9", 106.16, 224.00], ["M9", 106.16, 230.00], ["M9", 106.16, 236.00], ["M9", 106.16, 264.00], ["M9", 106.16, 270.00], ["M9", 106.16, 276.00], ["M9", 146.16, 4.00], ["M9", 146.16, 10.00], ["M9", 146.16, 16.00], ["M9", 146.16, 44.00], ["M9", 146.16, 50.00], ["M9", 146.16, 56.00], ["M9", 146.16, 84.00], ["M9", 146.16, 90.00], ["M9", 146.16, 96.00], ["M9", 146.16, 124.00], ["M9", 146.16, 130.00], ["M9", 146.16, 136.00], ["M9", 146.16, 164.00], ["M9", 146.16, 170.00], ["M9", 146.16, 176.00], ["M9", 146.16, 204.00], ["M9", 146.16, 210.00], ["M9", 146.16, 216.00], ["M9", 146.16, 244.00], ["M9", 146.16, 250.00], ["M9", 146.16, 256.00], ["M9", 186.16, 24.00], ["M9", 186.16, 30.00], ["M9", 186.16, 36.00], ["M9", 186.16, 64.00], ["M9", 186.16, 70.00], ["M9", 186.16, 76.00], ["M9", 186.16, 104.00], ["M9", 186.16, 110.00], ["M9", 186.16, 116.00], ["M9", 186.16, 144.00], ["M9", 186.16, 150.00], ["M9", 186.16, 156.00], ["M9", 186.16, 184.00], ["M9", 186.16, 190.00], ["M9", 186.16, 196.00], ["M9", 186.16, 224.00], ["M9", 186.16, 230.00], ["M9", 186.16, 236.00], ["M9", 186.16, 264.00], ["M9", 186.16, 270.00], ["M9", 186.16, 276.00], ["M9", 226.16, 4.00], ["M9", 226.16, 10.00], ["M9", 226.16, 16.00], ["M9", 226.16, 44.00], ["M9", 226.16, 50.00], ["M9", 226.16, 56.00], ["M9", 226.16, 84.00], ["M9", 226.16, 90.00], ["M9", 226.16, 96.00], ["M9", 226.16, 124.00], ["M9", 226.16, 130.00], ["M9", 226.16, 136.00], ["M9", 226.16, 164.00], ["M9", 226.16, 170.00], ["M9", 226.16, 176.00], ["M9", 226.16, 204.00], ["M9", 226.16, 210.00], ["M9", 226.16, 216.00], ["M9", 226.16, 244.00], ["M9", 226.16, 250.00], ["M9", 226.16, 256.00], ["M9", 266.16, 24.00], ["M9", 266.16, 30.00], ["M9", 266.16, 36.00], ["M9", 266.16, 64.00], ["M9", 266.16, 70.00], ["M9", 266.16, 76.00], ["M9", 266.16, 104.00], ["M9", 266.16, 110.00], ["M9", 266.16, 116.00], ["M9", 266.16, 144.00], ["M9", 266.16, 150.00], ["M9", 266.16, 156.00], ["M9", 266.16, 184.00], ["M9", 266.16, 190.00], ["M9", 266.16, 196.00], ["M9", 266.16, 224.00], ["M9", 266.16, 230.00], ["M9", 266.16, 236.00], ["M9", 266.16, 264.00], ["M9", 266.16, 270.00], ["M9", 266.16, 276.00], ["M9", 306.16, 4.00], ["M9", 306.16, 10.00], ["M9", 306.16, 16.00], ["M9", 306.16, 44.00], ["M9", 306.16, 50.00], ["M9", 306.16, 56.00], ["M9", 306.16, 84.00], ["M9", 306.16, 90.00], ["M9", 306.16, 96.00], ["M9", 306.16, 124.00], ["M9", 306.16, 130.00], ["M9", 306.16, 136.00], ["M9", 306.16, 164.00], ["M9", 306.16, 170.00], ["M9", 306.16, 176.00], ["M9", 306.16, 204.00], ["M9", 306.16, 210.00], ["M9", 306.16, 216.00], ["M9", 306.16, 244.00], ["M9", 306.16, 250.00], ["M9", 306.16, 256.00], ["M9", 346.16, 24.00], ["M9", 346.16, 30.00], ["M9", 346.16, 36.00], ["M9", 346.16, 64.00], ["M9", 346.16, 70.00], ["M9", 346.16, 76.00], ["M9", 346.16, 104.00], ["M9", 346.16, 110.00], ["M9", 346.16, 116.00], ["M9", 346.16, 144.00], ["M9", 346.16, 150.00], ["M9", 346.16, 156.00], ["M9", 346.16, 184.00], ["M9", 346.16, 190.00], ["M9", 346.16, 196.00], ["M9", 346.16, 224.00], ["M9", 346.16, 230.00], ["M9", 346.16, 236.00], ["M9", 346.16, 264.00], ["M9", 346.16, 270.00], ["M9", 346.16, 276.00]]
# END OF BUMPS
