include = "signoff/l2f_top_b.limits.toml"
design = "designs/l2f_top_b.json"
related_clocks = [["clk", "axil_clk"]]

# the bank's abstract and timing views, from its placed database
[vars]
bank_views = "build/l2f_bank/views"

[files]
synth = "build/l2f_top_b/synth/l2f_top.v"
def = "build/l2f_top_b/6_final.def"
gds = "build/l2f_top_b/6_final.gds"

[[macro]]
name = "l2f_bank"
lef = "$bank_views/l2f_bank.lef"
gds = "build/l2f_bank/6_final.gds"
# the released bank of this part, whose sign-off run gives its power and its verdict at this level
report = "build/signoff/l2f_bank/report.json"
lib = { slow = "$bank_views/l2f_bank_slow.lib", typical = "$bank_views/l2f_bank_typical.lib", fast = "$bank_views/l2f_bank_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["constraints/l2f_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l2f_top_shift.sdc"]

[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0, test_mode = 0, "u_bank*/scan_in*" = 0 }
stage = "layout"
reason = "the top's scan flops are swapped in after the floorplan and stitched after global placement; each bank chain is then entered from a top scan flop instead of the scan_in port, and the banks' scan inputs, which with scan_en at 0 reach only deselected scan-flop inputs, are held at 0 for the comparison"

# bump feed points, several across each pad, written by flow/l2f_top/bumps.tcl from the layout's M9 straps
[power]
sources.VDD = [
  ["M9", 6.372, 26.355],
  ["M9", 6.372, 32.355],
  ["M9", 6.372, 38.355],
  ["M9", 13.572, 26.355],
  ["M9", 13.572, 32.355],
  ["M9", 13.572, 38.355],
  ["M9", 20.772, 26.355],
  ["M9", 20.772, 32.355],
  ["M9", 20.772, 38.355],
  ["M9", 56.772, 26.355],
  ["M9", 56.772, 32.355],
  ["M9", 56.772, 38.355],
  ["M9", 63.972, 26.355],
  ["M9", 63.972, 32.355],
  ["M9", 63.972, 38.355],
  ["M9", 71.172, 26.355],
  ["M9", 71.172, 32.355],
  ["M9", 71.172, 38.355],
  ["M9", 107.172, 26.355],
  ["M9", 107.172, 32.355],
  ["M9", 107.172, 38.355],
  ["M9", 114.372, 26.355],
  ["M9", 114.372, 32.355],
  ["M9", 114.372, 38.355],
  ["M9", 121.572, 26.355],
  ["M9", 121.572, 32.355],
  ["M9", 121.572, 38.355],
  ["M9", 157.572, 26.355],
  ["M9", 157.572, 32.355],
  ["M9", 157.572, 38.355],
  ["M9", 164.772, 26.355],
  ["M9", 164.772, 32.355],
  ["M9", 164.772, 38.355],
  ["M9", 171.972, 26.355],
  ["M9", 171.972, 32.355],
  ["M9", 171.972, 38.355],
  ["M9", 207.972, 26.355],
  ["M9", 207.972, 32.355],
  ["M9", 207.972, 38.355],
  ["M9", 215.172, 26.355],
  ["M9", 215.172, 32.355],
  ["M9", 215.172, 38.355],
  ["M9", 222.372, 26.355],
  ["M9", 222.372, 32.355],
  ["M9", 222.372, 38.355],
  ["M9", 258.372, 26.355],
  ["M9", 258.372, 32.355],
  ["M9", 258.372, 38.355],
  ["M9", 265.572, 26.355],
  ["M9", 265.572, 32.355],
  ["M9", 265.572, 38.355],
  ["M9", 272.772, 26.355],
  ["M9", 272.772, 32.355],
  ["M9", 272.772, 38.355],
  ["M9", 308.772, 26.355],
  ["M9", 308.772, 32.355],
  ["M9", 308.772, 38.355],
  ["M9", 315.972, 26.355],
  ["M9", 315.972, 32.355],
  ["M9", 315.972, 38.355],
  ["M9", 323.172, 26.355],
  ["M9", 323.172, 32.355],
  ["M9", 323.172, 38.355],
  ["M9", 6.372, 76.755],
  ["M9", 6.372, 82.755],
  ["M9", 6.372, 88.755],
  ["M9", 13.572, 76.755],
  ["M9", 13.572, 82.755],
  ["M9", 13.572, 88.755],
  ["M9", 20.772, 76.755],
  ["M9", 20.772, 82.755],
  ["M9", 20.772, 88.755],
  ["M9", 56.772, 76.755],
  ["M9", 56.772, 82.755],
  ["M9", 56.772, 88.755],
  ["M9", 63.972, 76.755],
  ["M9", 63.972, 82.755],
  ["M9", 63.972, 88.755],
  ["M9", 71.172, 76.755],
  ["M9", 71.172, 82.755],
  ["M9", 71.172, 88.755],
  ["M9", 107.172, 76.755],
  ["M9", 107.172, 82.755],
  ["M9", 107.172, 88.755],
  ["M9", 114.372, 76.755],
  ["M9", 114.372, 82.755],
  ["M9", 114.372, 88.755],
  ["M9", 121.572, 76.755],
  ["M9", 121.572, 82.755],
  ["M9", 121.572, 88.755],
  ["M9", 157.572, 76.755],
  ["M9", 157.572, 82.755],
  ["M9", 157.572, 88.755],
  ["M9", 164.772, 76.755],
  ["M9", 164.772, 82.755],
  ["M9", 164.772, 88.755],
  ["M9", 171.972, 76.755],
  ["M9", 171.972, 82.755],
  ["M9", 171.972, 88.755],
  ["M9", 207.972, 76.755],
  ["M9", 207.972, 82.755],
  ["M9", 207.972, 88.755],
  ["M9", 215.172, 76.755],
  ["M9", 215.172, 82.755],
  ["M9", 215.172, 88.755],
  ["M9", 222.372, 76.755],
  ["M9", 222.372, 82.755],
  ["M9", 222.372, 88.755],
  ["M9", 258.372, 76.755],
  ["M9", 258.372, 82.755],
  ["M9", 258.372, 88.755],
  ["M9", 265.572, 76.755],
  ["M9", 265.572, 82.755],
  ["M9", 265.572, 88.755],
  ["M9", 272.772, 76.755],
  ["M9", 272.772, 82.755],
  ["M9", 272.772, 88.755],
  ["M9", 308.772, 76.755],
  ["M9", 308.772, 82.755],
  ["M9", 308.772, 88.755],
  ["M9", 315.972, 76.755],
  ["M9", 315.972, 82.755],
  ["M9", 315.972, 88.755],
  ["M9", 323.172, 76.755],
  ["M9", 323.172, 82.755],
  ["M9", 323.172, 88.755],
  ["M9", 6.372, 127.155],
  ["M9", 6.372, 133.155],
  ["M9", 6.372, 139.155],
  ["M9", 13.572, 127.155],
  ["M9", 13.572, 133.155],
  ["M9", 13.572, 139.155],
  ["M9", 20.772, 127.155],
  ["M9", 20.772, 133.155],
  ["M9", 20.772, 139.155],
  ["M9", 56.772, 127.155],
  ["M9", 56.772, 133.155],
  ["M9", 56.772, 139.155],
  ["M9", 63.972, 127.155],
  ["M9", 63.972, 133.155],
  ["M9", 63.972, 139.155],
  ["M9", 71.172, 127.155],
  ["M9", 71.172, 133.155],
  ["M9", 71.172, 139.155],
  ["M9", 107.172, 127.155],
  ["M9", 107.172, 133.155],
  ["M9", 107.172, 139.155],
  ["M9", 114.372, 127.155],
  ["M9", 114.372, 133.155],
  ["M9", 114.372, 139.155],
  ["M9", 121.572, 127.155],
  ["M9", 121.572, 133.155],
  ["M9", 121.572, 139.155],
  ["M9", 157.572, 127.155],
  ["M9", 157.572, 133.155],
  ["M9", 157.572, 139.155],
  ["M9", 164.772, 127.155],
  ["M9", 164.772, 133.155],
  ["M9", 164.772, 139.155],
  ["M9", 171.972, 127.155],
  ["M9", 171.972, 133.155],
  ["M9", 171.972, 139.155],
  ["M9", 207.972, 127.155],
  ["M9", 207.972, 133.155],
  ["M9", 207.972, 139.155],
  ["M9", 215.172, 127.155],
  ["M9", 215.172, 133.155],
  ["M9", 215.172, 139.155],
  ["M9", 222.372, 127.155],
  ["M9", 222.372, 133.155],
  ["M9", 222.372, 139.155],
  ["M9", 258.372, 127.155],
  ["M9", 258.372, 133.155],
  ["M9", 258.372, 139.155],
  ["M9", 265.572, 127.155],
  ["M9", 265.572, 133.155],
  ["M9", 265.572, 139.155],
  ["M9", 272.772, 127.155],
  ["M9", 272.772, 133.155],
  ["M9", 272.772, 139.155],
  ["M9", 308.772, 127.155],
  ["M9", 308.772, 133.155],
  ["M9", 308.772, 139.155],
  ["M9", 315.972, 127.155],
  ["M9", 315.972, 133.155],
  ["M9", 315.972, 139.155],
  ["M9", 323.172, 127.155],
  ["M9", 323.172, 133.155],
  ["M9", 323.172, 139.155],
  ["M9", 6.372, 177.555],
  ["M9", 6.372, 183.555],
  ["M9", 6.372, 189.555],
  ["M9", 13.572, 177.555],
  ["M9", 13.572, 183.555],
  ["M9", 13.572, 189.555],
  ["M9", 20.772, 177.555],
  ["M9", 20.772, 183.555],
  ["M9", 20.772, 189.555],
  ["M9", 56.772, 177.555],
  ["M9", 56.772, 183.555],
  ["M9", 56.772, 189.555],
  ["M9", 63.972, 177.555],
  ["M9", 63.972, 183.555],
  ["M9", 63.972, 189.555],
  ["M9", 71.172, 177.555],
  ["M9", 71.172, 183.555],
  ["M9", 71.172, 189.555],
  ["M9", 107.172, 177.555],
  ["M9", 107.172, 183.555],
  ["M9", 107.172, 189.555],
  ["M9", 114.372, 177.555],
  ["M9", 114.372, 183.555],
  ["M9", 114.372, 189.555],
  ["M9", 121.572, 177.555],
  ["M9", 121.572, 183.555],
  ["M9", 121.572, 189.555],
  ["M9", 157.572, 177.555],
  ["M9", 157.572, 183.555],
  ["M9", 157.572, 189.555],
  ["M9", 164.772, 177.555],
  ["M9", 164.772, 183.555],
  ["M9", 164.772, 189.555],
  ["M9", 171.972, 177.555],
  ["M9", 171.972, 183.555],
  ["M9", 171.972, 189.555],
  ["M9", 207.972, 177.555],
  ["M9", 207.972, 183.555],
  ["M9", 207.972, 189.555],
  ["M9", 215.172, 177.555],
  ["M9", 215.172, 183.555],
  ["M9", 215.172, 189.555],
  ["M9", 222.372, 177.555],
  ["M9", 222.372, 183.555],
  ["M9", 222.372, 189.555],
  ["M9", 258.372, 177.555],
  ["M9", 258.372, 183.555],
  ["M9", 258.372, 189.555],
  ["M9", 265.572, 177.555],
  ["M9", 265.572, 183.555],
  ["M9", 265.572, 189.555],
  ["M9", 272.772, 177.555],
  ["M9", 272.772, 183.555],
  ["M9", 272.772, 189.555],
  ["M9", 308.772, 177.555],
  ["M9", 308.772, 183.555],
  ["M9", 308.772, 189.555],
  ["M9", 315.972, 177.555],
  ["M9", 315.972, 183.555],
  ["M9", 315.972, 189.555],
  ["M9", 323.172, 177.555],
  ["M9", 323.172, 183.555],
  ["M9", 323.172, 189.555],
  ["M9", 6.372, 227.955],
  ["M9", 6.372, 233.955],
  ["M9", 6.372, 239.955],
  ["M9", 13.572, 227.955],
  ["M9", 13.572, 233.955],
  ["M9", 13.572, 239.955],
  ["M9", 20.772, 227.955],
  ["M9", 20.772, 233.955],
  ["M9", 20.772, 239.955],
  ["M9", 56.772, 227.955],
  ["M9", 56.772, 233.955],
  ["M9", 56.772, 239.955],
  ["M9", 63.972, 227.955],
  ["M9", 63.972, 233.955],
  ["M9", 63.972, 239.955],
  ["M9", 71.172, 227.955],
  ["M9", 71.172, 233.955],
  ["M9", 71.172, 239.955],
  ["M9", 107.172, 227.955],
  ["M9", 107.172, 233.955],
  ["M9", 107.172, 239.955],
  ["M9", 114.372, 227.955],
  ["M9", 114.372, 233.955],
  ["M9", 114.372, 239.955],
  ["M9", 121.572, 227.955],
  ["M9", 121.572, 233.955],
  ["M9", 121.572, 239.955],
  ["M9", 157.572, 227.955],
  ["M9", 157.572, 233.955],
  ["M9", 157.572, 239.955],
  ["M9", 164.772, 227.955],
  ["M9", 164.772, 233.955],
  ["M9", 164.772, 239.955],
  ["M9", 171.972, 227.955],
  ["M9", 171.972, 233.955],
  ["M9", 171.972, 239.955],
  ["M9", 207.972, 227.955],
  ["M9", 207.972, 233.955],
  ["M9", 207.972, 239.955],
  ["M9", 215.172, 227.955],
  ["M9", 215.172, 233.955],
  ["M9", 215.172, 239.955],
  ["M9", 222.372, 227.955],
  ["M9", 222.372, 233.955],
  ["M9", 222.372, 239.955],
  ["M9", 258.372, 227.955],
  ["M9", 258.372, 233.955],
  ["M9", 258.372, 239.955],
  ["M9", 265.572, 227.955],
  ["M9", 265.572, 233.955],
  ["M9", 265.572, 239.955],
  ["M9", 272.772, 227.955],
  ["M9", 272.772, 233.955],
  ["M9", 272.772, 239.955],
  ["M9", 308.772, 227.955],
  ["M9", 308.772, 233.955],
  ["M9", 308.772, 239.955],
  ["M9", 315.972, 227.955],
  ["M9", 315.972, 233.955],
  ["M9", 315.972, 239.955],
  ["M9", 323.172, 227.955],
  ["M9", 323.172, 233.955],
  ["M9", 323.172, 239.955],
  ["M9", 6.372, 278.355],
  ["M9", 6.372, 284.355],
  ["M9", 6.372, 290.355],
  ["M9", 13.572, 278.355],
  ["M9", 13.572, 284.355],
  ["M9", 13.572, 290.355],
  ["M9", 20.772, 278.355],
  ["M9", 20.772, 284.355],
  ["M9", 20.772, 290.355],
  ["M9", 56.772, 278.355],
  ["M9", 56.772, 284.355],
  ["M9", 56.772, 290.355],
  ["M9", 63.972, 278.355],
  ["M9", 63.972, 284.355],
  ["M9", 63.972, 290.355],
  ["M9", 71.172, 278.355],
  ["M9", 71.172, 284.355],
  ["M9", 71.172, 290.355],
  ["M9", 107.172, 278.355],
  ["M9", 107.172, 284.355],
  ["M9", 107.172, 290.355],
  ["M9", 114.372, 278.355],
  ["M9", 114.372, 284.355],
  ["M9", 114.372, 290.355],
  ["M9", 121.572, 278.355],
  ["M9", 121.572, 284.355],
  ["M9", 121.572, 290.355],
  ["M9", 157.572, 278.355],
  ["M9", 157.572, 284.355],
  ["M9", 157.572, 290.355],
  ["M9", 164.772, 278.355],
  ["M9", 164.772, 284.355],
  ["M9", 164.772, 290.355],
  ["M9", 171.972, 278.355],
  ["M9", 171.972, 284.355],
  ["M9", 171.972, 290.355],
  ["M9", 207.972, 278.355],
  ["M9", 207.972, 284.355],
  ["M9", 207.972, 290.355],
  ["M9", 215.172, 278.355],
  ["M9", 215.172, 284.355],
  ["M9", 215.172, 290.355],
  ["M9", 222.372, 278.355],
  ["M9", 222.372, 284.355],
  ["M9", 222.372, 290.355],
  ["M9", 258.372, 278.355],
  ["M9", 258.372, 284.355],
  ["M9", 258.372, 290.355],
  ["M9", 265.572, 278.355],
  ["M9", 265.572, 284.355],
  ["M9", 265.572, 290.355],
  ["M9", 272.772, 278.355],
  ["M9", 272.772, 284.355],
  ["M9", 272.772, 290.355],
  ["M9", 308.772, 278.355],
  ["M9", 308.772, 284.355],
  ["M9", 308.772, 290.355],
  ["M9", 315.972, 278.355],
  ["M9", 315.972, 284.355],
  ["M9", 315.972, 290.355],
  ["M9", 323.172, 278.355],
  ["M9", 323.172, 284.355],
  ["M9", 323.172, 290.355],
  ["M9", 6.372, 328.755],
  ["M9", 6.372, 334.755],
  ["M9", 6.372, 340.755],
  ["M9", 13.572, 328.755],
  ["M9", 13.572, 334.755],
  ["M9", 13.572, 340.755],
  ["M9", 20.772, 328.755],
  ["M9", 20.772, 334.755],
  ["M9", 20.772, 340.755],
  ["M9", 56.772, 328.755],
  ["M9", 56.772, 334.755],
  ["M9", 56.772, 340.755],
  ["M9", 63.972, 328.755],
  ["M9", 63.972, 334.755],
  ["M9", 63.972, 340.755],
  ["M9", 71.172, 328.755],
  ["M9", 71.172, 334.755],
  ["M9", 71.172, 340.755],
  ["M9", 107.172, 328.755],
  ["M9", 107.172, 334.755],
  ["M9", 107.172, 340.755],
  ["M9", 114.372, 328.755],
  ["M9", 114.372, 334.755],
  ["M9", 114.372, 340.755],
  ["M9", 121.572, 328.755],
  ["M9", 121.572, 334.755],
  ["M9", 121.572, 340.755],
  ["M9", 157.572, 328.755],
  ["M9", 157.572, 334.755],
  ["M9", 157.572, 340.755],
  ["M9", 164.772, 328.755],
  ["M9", 164.772, 334.755],
  ["M9", 164.772, 340.755],
  ["M9", 171.972, 328.755],
  ["M9", 171.972, 334.755],
  ["M9", 171.972, 340.755],
  ["M9", 207.972, 328.755],
  ["M9", 207.972, 334.755],
  ["M9", 207.972, 340.755],
  ["M9", 215.172, 328.755],
  ["M9", 215.172, 334.755],
  ["M9", 215.172, 340.755],
  ["M9", 222.372, 328.755],
  ["M9", 222.372, 334.755],
  ["M9", 222.372, 340.755],
  ["M9", 258.372, 328.755],
  ["M9", 258.372, 334.755],
  ["M9", 258.372, 340.755],
  ["M9", 265.572, 328.755],
  ["M9", 265.572, 334.755],
  ["M9", 265.572, 340.755],
  ["M9", 272.772, 328.755],
  ["M9", 272.772, 334.755],
  ["M9", 272.772, 340.755],
  ["M9", 308.772, 328.755],
  ["M9", 308.772, 334.755],
  ["M9", 308.772, 340.755],
  ["M9", 315.972, 328.755],
  ["M9", 315.972, 334.755],
  ["M9", 315.972, 340.755],
  ["M9", 323.172, 328.755],
  ["M9", 323.172, 334.755],
  ["M9", 323.172, 340.755],
]
sources.VSS = [
  ["M9", 31.572, 51.555],
  ["M9", 31.572, 57.555],
  ["M9", 31.572, 63.555],
  ["M9", 38.772, 51.555],
  ["M9", 38.772, 57.555],
  ["M9", 38.772, 63.555],
  ["M9", 45.972, 51.555],
  ["M9", 45.972, 57.555],
  ["M9", 45.972, 63.555],
  ["M9", 81.972, 51.555],
  ["M9", 81.972, 57.555],
  ["M9", 81.972, 63.555],
  ["M9", 89.172, 51.555],
  ["M9", 89.172, 57.555],
  ["M9", 89.172, 63.555],
  ["M9", 96.372, 51.555],
  ["M9", 96.372, 57.555],
  ["M9", 96.372, 63.555],
  ["M9", 132.372, 51.555],
  ["M9", 132.372, 57.555],
  ["M9", 132.372, 63.555],
  ["M9", 139.572, 51.555],
  ["M9", 139.572, 57.555],
  ["M9", 139.572, 63.555],
  ["M9", 146.772, 51.555],
  ["M9", 146.772, 57.555],
  ["M9", 146.772, 63.555],
  ["M9", 182.772, 51.555],
  ["M9", 182.772, 57.555],
  ["M9", 182.772, 63.555],
  ["M9", 189.972, 51.555],
  ["M9", 189.972, 57.555],
  ["M9", 189.972, 63.555],
  ["M9", 197.172, 51.555],
  ["M9", 197.172, 57.555],
  ["M9", 197.172, 63.555],
  ["M9", 233.172, 51.555],
  ["M9", 233.172, 57.555],
  ["M9", 233.172, 63.555],
  ["M9", 240.372, 51.555],
  ["M9", 240.372, 57.555],
  ["M9", 240.372, 63.555],
  ["M9", 247.572, 51.555],
  ["M9", 247.572, 57.555],
  ["M9", 247.572, 63.555],
  ["M9", 283.572, 51.555],
  ["M9", 283.572, 57.555],
  ["M9", 283.572, 63.555],
  ["M9", 290.772, 51.555],
  ["M9", 290.772, 57.555],
  ["M9", 290.772, 63.555],
  ["M9", 297.972, 51.555],
  ["M9", 297.972, 57.555],
  ["M9", 297.972, 63.555],
  ["M9", 333.972, 51.555],
  ["M9", 333.972, 57.555],
  ["M9", 333.972, 63.555],
  ["M9", 341.172, 51.555],
  ["M9", 341.172, 57.555],
  ["M9", 341.172, 63.555],
  ["M9", 348.372, 51.555],
  ["M9", 348.372, 57.555],
  ["M9", 348.372, 63.555],
  ["M9", 31.572, 101.955],
  ["M9", 31.572, 107.955],
  ["M9", 31.572, 113.955],
  ["M9", 38.772, 101.955],
  ["M9", 38.772, 107.955],
  ["M9", 38.772, 113.955],
  ["M9", 45.972, 101.955],
  ["M9", 45.972, 107.955],
  ["M9", 45.972, 113.955],
  ["M9", 81.972, 101.955],
  ["M9", 81.972, 107.955],
  ["M9", 81.972, 113.955],
  ["M9", 89.172, 101.955],
  ["M9", 89.172, 107.955],
  ["M9", 89.172, 113.955],
  ["M9", 96.372, 101.955],
  ["M9", 96.372, 107.955],
  ["M9", 96.372, 113.955],
  ["M9", 132.372, 101.955],
  ["M9", 132.372, 107.955],
  ["M9", 132.372, 113.955],
  ["M9", 139.572, 101.955],
  ["M9", 139.572, 107.955],
  ["M9", 139.572, 113.955],
  ["M9", 146.772, 101.955],
  ["M9", 146.772, 107.955],
  ["M9", 146.772, 113.955],
  ["M9", 182.772, 101.955],
  ["M9", 182.772, 107.955],
  ["M9", 182.772, 113.955],
  ["M9", 189.972, 101.955],
  ["M9", 189.972, 107.955],
  ["M9", 189.972, 113.955],
  ["M9", 197.172, 101.955],
  ["M9", 197.172, 107.955],
  ["M9", 197.172, 113.955],
  ["M9", 233.172, 101.955],
  ["M9", 233.172, 107.955],
  ["M9", 233.172, 113.955],
  ["M9", 240.372, 101.955],
  ["M9", 240.372, 107.955],
  ["M9", 240.372, 113.955],
  ["M9", 247.572, 101.955],
  ["M9", 247.572, 107.955],
  ["M9", 247.572, 113.955],
  ["M9", 283.572, 101.955],
  ["M9", 283.572, 107.955],
  ["M9", 283.572, 113.955],
  ["M9", 290.772, 101.955],
  ["M9", 290.772, 107.955],
  ["M9", 290.772, 113.955],
  ["M9", 297.972, 101.955],
  ["M9", 297.972, 107.955],
  ["M9", 297.972, 113.955],
  ["M9", 333.972, 101.955],
  ["M9", 333.972, 107.955],
  ["M9", 333.972, 113.955],
  ["M9", 341.172, 101.955],
  ["M9", 341.172, 107.955],
  ["M9", 341.172, 113.955],
  ["M9", 348.372, 101.955],
  ["M9", 348.372, 107.955],
  ["M9", 348.372, 113.955],
  ["M9", 31.572, 152.355],
  ["M9", 31.572, 158.355],
  ["M9", 31.572, 164.355],
  ["M9", 38.772, 152.355],
  ["M9", 38.772, 158.355],
  ["M9", 38.772, 164.355],
  ["M9", 45.972, 152.355],
  ["M9", 45.972, 158.355],
  ["M9", 45.972, 164.355],
  ["M9", 81.972, 152.355],
  ["M9", 81.972, 158.355],
  ["M9", 81.972, 164.355],
  ["M9", 89.172, 152.355],
  ["M9", 89.172, 158.355],
  ["M9", 89.172, 164.355],
  ["M9", 96.372, 152.355],
  ["M9", 96.372, 158.355],
  ["M9", 96.372, 164.355],
  ["M9", 132.372, 152.355],
  ["M9", 132.372, 158.355],
  ["M9", 132.372, 164.355],
  ["M9", 139.572, 152.355],
  ["M9", 139.572, 158.355],
  ["M9", 139.572, 164.355],
  ["M9", 146.772, 152.355],
  ["M9", 146.772, 158.355],
  ["M9", 146.772, 164.355],
  ["M9", 182.772, 152.355],
  ["M9", 182.772, 158.355],
  ["M9", 182.772, 164.355],
  ["M9", 189.972, 152.355],
  ["M9", 189.972, 158.355],
  ["M9", 189.972, 164.355],
  ["M9", 197.172, 152.355],
  ["M9", 197.172, 158.355],
  ["M9", 197.172, 164.355],
  ["M9", 233.172, 152.355],
  ["M9", 233.172, 158.355],
  ["M9", 233.172, 164.355],
  ["M9", 240.372, 152.355],
  ["M9", 240.372, 158.355],
  ["M9", 240.372, 164.355],
  ["M9", 247.572, 152.355],
  ["M9", 247.572, 158.355],
  ["M9", 247.572, 164.355],
  ["M9", 283.572, 152.355],
  ["M9", 283.572, 158.355],
  ["M9", 283.572, 164.355],
  ["M9", 290.772, 152.355],
  ["M9", 290.772, 158.355],
  ["M9", 290.772, 164.355],
  ["M9", 297.972, 152.355],
  ["M9", 297.972, 158.355],
  ["M9", 297.972, 164.355],
  ["M9", 333.972, 152.355],
  ["M9", 333.972, 158.355],
  ["M9", 333.972, 164.355],
  ["M9", 341.172, 152.355],
  ["M9", 341.172, 158.355],
  ["M9", 341.172, 164.355],
  ["M9", 348.372, 152.355],
  ["M9", 348.372, 158.355],
  ["M9", 348.372, 164.355],
  ["M9", 31.572, 202.755],
  ["M9", 31.572, 208.755],
  ["M9", 31.572, 214.755],
  ["M9", 38.772, 202.755],
  ["M9", 38.772, 208.755],
  ["M9", 38.772, 214.755],
  ["M9", 45.972, 202.755],
  ["M9", 45.972, 208.755],
  ["M9", 45.972, 214.755],
  ["M9", 81.972, 202.755],
  ["M9", 81.972, 208.755],
  ["M9", 81.972, 214.755],
  ["M9", 89.172, 202.755],
  ["M9", 89.172, 208.755],
  ["M9", 89.172, 214.755],
  ["M9", 96.372, 202.755],
  ["M9", 96.372, 208.755],
  ["M9", 96.372, 214.755],
  ["M9", 132.372, 202.755],
  ["M9", 132.372, 208.755],
  ["M9", 132.372, 214.755],
  ["M9", 139.572, 202.755],
  ["M9", 139.572, 208.755],
  ["M9", 139.572, 214.755],
  ["M9", 146.772, 202.755],
  ["M9", 146.772, 208.755],
  ["M9", 146.772, 214.755],
  ["M9", 182.772, 202.755],
  ["M9", 182.772, 208.755],
  ["M9", 182.772, 214.755],
  ["M9", 189.972, 202.755],
  ["M9", 189.972, 208.755],
  ["M9", 189.972, 214.755],
  ["M9", 197.172, 202.755],
  ["M9", 197.172, 208.755],
  ["M9", 197.172, 214.755],
  ["M9", 233.172, 202.755],
  ["M9", 233.172, 208.755],
  ["M9", 233.172, 214.755],
  ["M9", 240.372, 202.755],
  ["M9", 240.372, 208.755],
  ["M9", 240.372, 214.755],
  ["M9", 247.572, 202.755],
  ["M9", 247.572, 208.755],
  ["M9", 247.572, 214.755],
  ["M9", 283.572, 202.755],
  ["M9", 283.572, 208.755],
  ["M9", 283.572, 214.755],
  ["M9", 290.772, 202.755],
  ["M9", 290.772, 208.755],
  ["M9", 290.772, 214.755],
  ["M9", 297.972, 202.755],
  ["M9", 297.972, 208.755],
  ["M9", 297.972, 214.755],
  ["M9", 333.972, 202.755],
  ["M9", 333.972, 208.755],
  ["M9", 333.972, 214.755],
  ["M9", 341.172, 202.755],
  ["M9", 341.172, 208.755],
  ["M9", 341.172, 214.755],
  ["M9", 348.372, 202.755],
  ["M9", 348.372, 208.755],
  ["M9", 348.372, 214.755],
  ["M9", 31.572, 253.155],
  ["M9", 31.572, 259.155],
  ["M9", 31.572, 265.155],
  ["M9", 38.772, 253.155],
  ["M9", 38.772, 259.155],
  ["M9", 38.772, 265.155],
  ["M9", 45.972, 253.155],
  ["M9", 45.972, 259.155],
  ["M9", 45.972, 265.155],
  ["M9", 81.972, 253.155],
  ["M9", 81.972, 259.155],
  ["M9", 81.972, 265.155],
  ["M9", 89.172, 253.155],
  ["M9", 89.172, 259.155],
  ["M9", 89.172, 265.155],
  ["M9", 96.372, 253.155],
  ["M9", 96.372, 259.155],
  ["M9", 96.372, 265.155],
  ["M9", 132.372, 253.155],
  ["M9", 132.372, 259.155],
  ["M9", 132.372, 265.155],
  ["M9", 139.572, 253.155],
  ["M9", 139.572, 259.155],
  ["M9", 139.572, 265.155],
  ["M9", 146.772, 253.155],
  ["M9", 146.772, 259.155],
  ["M9", 146.772, 265.155],
  ["M9", 182.772, 253.155],
  ["M9", 182.772, 259.155],
  ["M9", 182.772, 265.155],
  ["M9", 189.972, 253.155],
  ["M9", 189.972, 259.155],
  ["M9", 189.972, 265.155],
  ["M9", 197.172, 253.155],
  ["M9", 197.172, 259.155],
  ["M9", 197.172, 265.155],
  ["M9", 233.172, 253.155],
  ["M9", 233.172, 259.155],
  ["M9", 233.172, 265.155],
  ["M9", 240.372, 253.155],
  ["M9", 240.372, 259.155],
  ["M9", 240.372, 265.155],
  ["M9", 247.572, 253.155],
  ["M9", 247.572, 259.155],
  ["M9", 247.572, 265.155],
  ["M9", 283.572, 253.155],
  ["M9", 283.572, 259.155],
  ["M9", 283.572, 265.155],
  ["M9", 290.772, 253.155],
  ["M9", 290.772, 259.155],
  ["M9", 290.772, 265.155],
  ["M9", 297.972, 253.155],
  ["M9", 297.972, 259.155],
  ["M9", 297.972, 265.155],
  ["M9", 333.972, 253.155],
  ["M9", 333.972, 259.155],
  ["M9", 333.972, 265.155],
  ["M9", 341.172, 253.155],
  ["M9", 341.172, 259.155],
  ["M9", 341.172, 265.155],
  ["M9", 348.372, 253.155],
  ["M9", 348.372, 259.155],
  ["M9", 348.372, 265.155],
  ["M9", 31.572, 303.555],
  ["M9", 31.572, 309.555],
  ["M9", 31.572, 315.555],
  ["M9", 38.772, 303.555],
  ["M9", 38.772, 309.555],
  ["M9", 38.772, 315.555],
  ["M9", 45.972, 303.555],
  ["M9", 45.972, 309.555],
  ["M9", 45.972, 315.555],
  ["M9", 81.972, 303.555],
  ["M9", 81.972, 309.555],
  ["M9", 81.972, 315.555],
  ["M9", 89.172, 303.555],
  ["M9", 89.172, 309.555],
  ["M9", 89.172, 315.555],
  ["M9", 96.372, 303.555],
  ["M9", 96.372, 309.555],
  ["M9", 96.372, 315.555],
  ["M9", 132.372, 303.555],
  ["M9", 132.372, 309.555],
  ["M9", 132.372, 315.555],
  ["M9", 139.572, 303.555],
  ["M9", 139.572, 309.555],
  ["M9", 139.572, 315.555],
  ["M9", 146.772, 303.555],
  ["M9", 146.772, 309.555],
  ["M9", 146.772, 315.555],
  ["M9", 182.772, 303.555],
  ["M9", 182.772, 309.555],
  ["M9", 182.772, 315.555],
  ["M9", 189.972, 303.555],
  ["M9", 189.972, 309.555],
  ["M9", 189.972, 315.555],
  ["M9", 197.172, 303.555],
  ["M9", 197.172, 309.555],
  ["M9", 197.172, 315.555],
  ["M9", 233.172, 303.555],
  ["M9", 233.172, 309.555],
  ["M9", 233.172, 315.555],
  ["M9", 240.372, 303.555],
  ["M9", 240.372, 309.555],
  ["M9", 240.372, 315.555],
  ["M9", 247.572, 303.555],
  ["M9", 247.572, 309.555],
  ["M9", 247.572, 315.555],
  ["M9", 283.572, 303.555],
  ["M9", 283.572, 309.555],
  ["M9", 283.572, 315.555],
  ["M9", 290.772, 303.555],
  ["M9", 290.772, 309.555],
  ["M9", 290.772, 315.555],
  ["M9", 297.972, 303.555],
  ["M9", 297.972, 309.555],
  ["M9", 297.972, 315.555],
  ["M9", 333.972, 303.555],
  ["M9", 333.972, 309.555],
  ["M9", 333.972, 315.555],
  ["M9", 341.172, 303.555],
  ["M9", 341.172, 309.555],
  ["M9", 341.172, 315.555],
  ["M9", 348.372, 303.555],
  ["M9", 348.372, 309.555],
  ["M9", 348.372, 315.555],
  ["M9", 31.572, 353.955],
  ["M9", 31.572, 359.955],
  ["M9", 31.572, 365.955],
  ["M9", 38.772, 353.955],
  ["M9", 38.772, 359.955],
  ["M9", 38.772, 365.955],
  ["M9", 45.972, 353.955],
  ["M9", 45.972, 359.955],
  ["M9", 45.972, 365.955],
  ["M9", 81.972, 353.955],
  ["M9", 81.972, 359.955],
  ["M9", 81.972, 365.955],
  ["M9", 89.172, 353.955],
  ["M9", 89.172, 359.955],
  ["M9", 89.172, 365.955],
  ["M9", 96.372, 353.955],
  ["M9", 96.372, 359.955],
  ["M9", 96.372, 365.955],
  ["M9", 132.372, 353.955],
  ["M9", 132.372, 359.955],
  ["M9", 132.372, 365.955],
  ["M9", 139.572, 353.955],
  ["M9", 139.572, 359.955],
  ["M9", 139.572, 365.955],
  ["M9", 146.772, 353.955],
  ["M9", 146.772, 359.955],
  ["M9", 146.772, 365.955],
  ["M9", 182.772, 353.955],
  ["M9", 182.772, 359.955],
  ["M9", 182.772, 365.955],
  ["M9", 189.972, 353.955],
  ["M9", 189.972, 359.955],
  ["M9", 189.972, 365.955],
  ["M9", 197.172, 353.955],
  ["M9", 197.172, 359.955],
  ["M9", 197.172, 365.955],
  ["M9", 233.172, 353.955],
  ["M9", 233.172, 359.955],
  ["M9", 233.172, 365.955],
  ["M9", 240.372, 353.955],
  ["M9", 240.372, 359.955],
  ["M9", 240.372, 365.955],
  ["M9", 247.572, 353.955],
  ["M9", 247.572, 359.955],
  ["M9", 247.572, 365.955],
  ["M9", 283.572, 353.955],
  ["M9", 283.572, 359.955],
  ["M9", 283.572, 365.955],
  ["M9", 290.772, 353.955],
  ["M9", 290.772, 359.955],
  ["M9", 290.772, 365.955],
  ["M9", 297.972, 353.955],
  ["M9", 297.972, 359.955],
  ["M9", 297.972, 365.955],
  ["M9", 333.972, 353.955],
  ["M9", 333.972, 359.955],
  ["M9", 333.972, 365.955],
  ["M9", 341.172, 353.955],
  ["M9", 341.172, 359.955],
  ["M9", 341.172, 365.955],
  ["M9", 348.372, 353.955],
  ["M9", 348.372, 359.955],
  ["M9", 348.372, 365.955],
]

# the AXI4-Lite responses are always OKAY, as the interface specifies
[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_bresp[1]", "axil_rresp[0]", "axil_rresp[1]"]
reason = "every AXI4-Lite response is OKAY: unmapped addresses read as zero and ignore writes"

[[allow]]
what = "unread_input"
names = ["axil_araddr[0]", "axil_araddr[1]", "axil_awaddr[0]", "axil_awaddr[1]", "axil_wstrb[1]", "axil_wstrb[2]", "axil_wdata[4]", "axil_wdata[5]", "axil_wdata[6]", "axil_wdata[7]", "axil_wdata[8]", "axil_wdata[9]", "axil_wdata[10]", "axil_wdata[11]", "axil_wdata[12]", "axil_wdata[13]", "axil_wdata[14]", "axil_wdata[15]", "axil_wdata[16]", "axil_wdata[17]", "axil_wdata[18]", "axil_wdata[19]", "axil_wdata[20]", "axil_wdata[21]", "axil_wdata[22]", "axil_wdata[23]", "axil_wdata[24]", "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "cmd_data[7]", "cmd_data[21]", "cmd_data[22]", "cmd_data[23]", "cmd_data[116]", "cmd_data[117]", "cmd_data[118]", "cmd_data[119]", "cmd_data[120]", "cmd_data[121]", "cmd_data[122]", "cmd_data[123]", "cmd_data[124]", "cmd_data[125]", "cmd_data[126]", "cmd_data[127]"]
reason = "bits that the interface leaves unused: address bits 1 and 0 (word access), register data outside the enables, error bits and the clear bit 31 with STREAMS = 4, byte strobes 1 and 2, and the descriptor's reserved bits"

# Revision B is an ECO on the released layout of the 1,000 MHz part (flow/l2f_top/eco_b.mk, doc/eco.rst).
# The table below is written by scripts/eco_frozen.py from the ECO stage's files.
[frozen]
start = "build/l2f_top/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
# The cells under except are the released logic that only the changed endpoints read: the ECO removes them and
# lists them in build/l2f_top_b/eco/removed.txt. netlist, logic and clock_tree are left out because the change adds
# logic, three registers and their clock pins, and base_layers because the change is not metal-only.
except = [
  "remap33823", "_48479_", "_48482_", "_48484_", "_45794_", "_45796_",
  "remap33850", "_48486_", "_48488_", "_48490_", "_45801_", "_45803_",
  "hold42775", "_48469_", "_48471_", "_48473_", "_45787_", "_45789_",
  "_48762_", "_48474_", "_48475_", "_48476_", "_45781_", "_45783_",
  "_48764_", "_48809_", "_48821_", "_47095_", "_47121_", "_47132_",
  "_47098_", "hold37890", "hold37883", "_47107_", "_47110_", "hold37881",
  "_47116_", "_47118_", "_47120_", "_48807_", "_48805_", "_48803_",
  "_48801_", "rebuffer34493", "_48766_", "_48769_", "_45795_", "remap33849",
  "_48754_", "_45800_", "_45799_", "_45802_", "_48759_", "_48472_",
  "_45786_", "_45785_", "_45788_", "remap34311", "_46175_", "_45780_",
  "_45782_", "_48763_", "_48768_", "_48767_", "_47094_", "_47131_",
  "_47097_", "_47101_", "_47104_", "_47106_", "_47109_", "_47113_",
  "_47115_", "_48806_", "_48804_", "_48802_", "_48800_", "_48765_",
  "rebuffer31665", "_45793_", "_48483_", "_48481_", "_48478_", "rebuffer33984",
  "_48758_", "_48489_", "_48470_", "remap34310", "_48468_", "_46171_",
  "_46174_", "_45779_", "_48757_", "_46173_", "_47093_", "_47122_",
  "_47123_", "_47124_", "_47125_", "_47130_", "_47096_", "_47100_",
  "_47103_", "_47105_", "_47108_", "_47112_", "_47091_", "_47090_",
  "_47114_", "_45792_", "_48480_", "_48477_", "_45791_", "_48487_",
  "_48753_", "_45784_", "_45778_", "rebuffer33686", "rebuffer31285", "_47126_",
  "_47127_", "_47129_", "rebuffer31170", "_47099_", "_47102_", "_47111_",
  "remap34297", "_45769_", "rebuffer31296", "_47092_", "_48485_", "rebuffer34312",
  "remap34518", "_47128_", "remap34296", "_45764_", "_45768_", "_45798_",
  "rebuffer27830", "_45758_", "_45774_", "_45766_", "_45767_", "_45797_",
  "_45770_", "_45771_", "_45772_", "remap34513", "_45763_", "_45456_",
  "remap34512", "_45761_", "_45762_", "_45756_", "_45755_", "remap34254",
  "_45754_", "_45760_", "_45476_",
]
reason = "revision B changes the fence completion order by an ECO on the released top: the change's cells are placed in free sites with every start cell fixed, and the logic that only the changed registers read is removed"

# The ECO's own targets (doc/eco.rst): no start cell moved or resized, removed cells only those named above, and
# ceilings from the change's synthesized size (411 cells; 764 nets with its 307 boundary nets and
# 46 endpoints), each doubled to allow for the repair's cells, the scan and clock hook-up and the nets
# that the router reroutes beside the changed ones.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 159

[[goal]]
figure = "cells_added"
max = 822

[[goal]]
figure = "nets_rerouted"
max = 1528
