# Sign-off configuration of the top level with eight slices of the ECO revision
include = "signoff/qm_top.limits.toml"
design = "design_eco.json"
patience = 3

[files]
synth = "build/qm_top_eco/1_synth.v"
odb = "build/qm_top_eco/6_final.odb"
gds = "build/qm_top_eco/6_final.gds"

# The top is not rebuilt for the ECO. Its database takes the ECO slice's views
# and must otherwise equal the base top's final database.
[frozen]
start = "build/qm_top/6_final.odb"
keep = ["ports", "netlist", "logic", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "the ECO changes only the slice master, whose pins and outline its own sign-off keeps"

[[mode]]
name = "func"
sdc = ["constraints/qm_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qm_top.shift.sdc"]

# Power enters at micro-bumps on a 50 um pattern for each rail (10 x 5 of
# each, VSS half a pitch off VDD in both directions), which fits the 513 x 252 um
# die and kept the flow's own analysis under 1% of 0.63 V against the top's
# 2.5%. Each 16 um pad is entered as nine points, 2 um apart, along the M9
# strap of its net that runs under the pad's middle, because a single point
# per bump puts the whole bump current through one node of the thin M9.
[power]
sources.VDD = [
  ["M9", 20.840, 12.840], ["M9", 20.840, 14.840], ["M9", 20.840, 16.840], ["M9", 20.840, 18.840], ["M9", 20.840, 20.840], ["M9", 20.840, 22.840], ["M9", 20.840, 24.840], ["M9", 20.840, 26.840], ["M9", 20.840, 28.840],
  ["M9", 20.840, 62.840], ["M9", 20.840, 64.840], ["M9", 20.840, 66.840], ["M9", 20.840, 68.840], ["M9", 20.840, 70.840], ["M9", 20.840, 72.840], ["M9", 20.840, 74.840], ["M9", 20.840, 76.840], ["M9", 20.840, 78.840],
  ["M9", 20.840, 112.840], ["M9", 20.840, 114.840], ["M9", 20.840, 116.840], ["M9", 20.840, 118.840], ["M9", 20.840, 120.840], ["M9", 20.840, 122.840], ["M9", 20.840, 124.840], ["M9", 20.840, 126.840], ["M9", 20.840, 128.840],
  ["M9", 20.840, 162.840], ["M9", 20.840, 164.840], ["M9", 20.840, 166.840], ["M9", 20.840, 168.840], ["M9", 20.840, 170.840], ["M9", 20.840, 172.840], ["M9", 20.840, 174.840], ["M9", 20.840, 176.840], ["M9", 20.840, 178.840],
  ["M9", 20.840, 212.840], ["M9", 20.840, 214.840], ["M9", 20.840, 216.840], ["M9", 20.840, 218.840], ["M9", 20.840, 220.840], ["M9", 20.840, 222.840], ["M9", 20.840, 224.840], ["M9", 20.840, 226.840], ["M9", 20.840, 228.840],
  ["M9", 70.840, 12.840], ["M9", 70.840, 14.840], ["M9", 70.840, 16.840], ["M9", 70.840, 18.840], ["M9", 70.840, 20.840], ["M9", 70.840, 22.840], ["M9", 70.840, 24.840], ["M9", 70.840, 26.840], ["M9", 70.840, 28.840],
  ["M9", 70.840, 62.840], ["M9", 70.840, 64.840], ["M9", 70.840, 66.840], ["M9", 70.840, 68.840], ["M9", 70.840, 70.840], ["M9", 70.840, 72.840], ["M9", 70.840, 74.840], ["M9", 70.840, 76.840], ["M9", 70.840, 78.840],
  ["M9", 70.840, 112.840], ["M9", 70.840, 114.840], ["M9", 70.840, 116.840], ["M9", 70.840, 118.840], ["M9", 70.840, 120.840], ["M9", 70.840, 122.840], ["M9", 70.840, 124.840], ["M9", 70.840, 126.840], ["M9", 70.840, 128.840],
  ["M9", 70.840, 162.840], ["M9", 70.840, 164.840], ["M9", 70.840, 166.840], ["M9", 70.840, 168.840], ["M9", 70.840, 170.840], ["M9", 70.840, 172.840], ["M9", 70.840, 174.840], ["M9", 70.840, 176.840], ["M9", 70.840, 178.840],
  ["M9", 70.840, 212.840], ["M9", 70.840, 214.840], ["M9", 70.840, 216.840], ["M9", 70.840, 218.840], ["M9", 70.840, 220.840], ["M9", 70.840, 222.840], ["M9", 70.840, 224.840], ["M9", 70.840, 226.840], ["M9", 70.840, 228.840],
  ["M9", 120.840, 12.840], ["M9", 120.840, 14.840], ["M9", 120.840, 16.840], ["M9", 120.840, 18.840], ["M9", 120.840, 20.840], ["M9", 120.840, 22.840], ["M9", 120.840, 24.840], ["M9", 120.840, 26.840], ["M9", 120.840, 28.840],
  ["M9", 120.840, 62.840], ["M9", 120.840, 64.840], ["M9", 120.840, 66.840], ["M9", 120.840, 68.840], ["M9", 120.840, 70.840], ["M9", 120.840, 72.840], ["M9", 120.840, 74.840], ["M9", 120.840, 76.840], ["M9", 120.840, 78.840],
  ["M9", 120.840, 112.840], ["M9", 120.840, 114.840], ["M9", 120.840, 116.840], ["M9", 120.840, 118.840], ["M9", 120.840, 120.840], ["M9", 120.840, 122.840], ["M9", 120.840, 124.840], ["M9", 120.840, 126.840], ["M9", 120.840, 128.840],
  ["M9", 120.840, 162.840], ["M9", 120.840, 164.840], ["M9", 120.840, 166.840], ["M9", 120.840, 168.840], ["M9", 120.840, 170.840], ["M9", 120.840, 172.840], ["M9", 120.840, 174.840], ["M9", 120.840, 176.840], ["M9", 120.840, 178.840],
  ["M9", 120.840, 212.840], ["M9", 120.840, 214.840], ["M9", 120.840, 216.840], ["M9", 120.840, 218.840], ["M9", 120.840, 220.840], ["M9", 120.840, 222.840], ["M9", 120.840, 224.840], ["M9", 120.840, 226.840], ["M9", 120.840, 228.840],
  ["M9", 170.840, 12.840], ["M9", 170.840, 14.840], ["M9", 170.840, 16.840], ["M9", 170.840, 18.840], ["M9", 170.840, 20.840], ["M9", 170.840, 22.840], ["M9", 170.840, 24.840], ["M9", 170.840, 26.840], ["M9", 170.840, 28.840],
  ["M9", 170.840, 62.840], ["M9", 170.840, 64.840], ["M9", 170.840, 66.840], ["M9", 170.840, 68.840], ["M9", 170.840, 70.840], ["M9", 170.840, 72.840], ["M9", 170.840, 74.840], ["M9", 170.840, 76.840], ["M9", 170.840, 78.840],
  ["M9", 170.840, 112.840], ["M9", 170.840, 114.840], ["M9", 170.840, 116.840], ["M9", 170.840, 118.840], ["M9", 170.840, 120.840], ["M9", 170.840, 122.840], ["M9", 170.840, 124.840], ["M9", 170.840, 126.840], ["M9", 170.840, 128.840],
  ["M9", 170.840, 162.840], ["M9", 170.840, 164.840], ["M9", 170.840, 166.840], ["M9", 170.840, 168.840], ["M9", 170.840, 170.840], ["M9", 170.840, 172.840], ["M9", 170.840, 174.840], ["M9", 170.840, 176.840], ["M9", 170.840, 178.840],
  ["M9", 170.840, 212.840], ["M9", 170.840, 214.840], ["M9", 170.840, 216.840], ["M9", 170.840, 218.840], ["M9", 170.840, 220.840], ["M9", 170.840, 222.840], ["M9", 170.840, 224.840], ["M9", 170.840, 226.840], ["M9", 170.840, 228.840],
  ["M9", 220.840, 12.840], ["M9", 220.840, 14.840], ["M9", 220.840, 16.840], ["M9", 220.840, 18.840], ["M9", 220.840, 20.840], ["M9", 220.840, 22.840], ["M9", 220.840, 24.840], ["M9", 220.840, 26.840], ["M9", 220.840, 28.840],
  ["M9", 220.840, 62.840], ["M9", 220.840, 64.840], ["M9", 220.840, 66.840], ["M9", 220.840, 68.840], ["M9", 220.840, 70.840], ["M9", 220.840, 72.840], ["M9", 220.840, 74.840], ["M9", 220.840, 76.840], ["M9", 220.840, 78.840],
  ["M9", 220.840, 112.840], ["M9", 220.840, 114.840], ["M9", 220.840, 116.840], ["M9", 220.840, 118.840], ["M9", 220.840, 120.840], ["M9", 220.840, 122.840], ["M9", 220.840, 124.840], ["M9", 220.840, 126.840], ["M9", 220.840, 128.840],
  ["M9", 220.840, 162.840], ["M9", 220.840, 164.840], ["M9", 220.840, 166.840], ["M9", 220.840, 168.840], ["M9", 220.840, 170.840], ["M9", 220.840, 172.840], ["M9", 220.840, 174.840], ["M9", 220.840, 176.840], ["M9", 220.840, 178.840],
  ["M9", 220.840, 212.840], ["M9", 220.840, 214.840], ["M9", 220.840, 216.840], ["M9", 220.840, 218.840], ["M9", 220.840, 220.840], ["M9", 220.840, 222.840], ["M9", 220.840, 224.840], ["M9", 220.840, 226.840], ["M9", 220.840, 228.840],
  ["M9", 270.840, 12.840], ["M9", 270.840, 14.840], ["M9", 270.840, 16.840], ["M9", 270.840, 18.840], ["M9", 270.840, 20.840], ["M9", 270.840, 22.840], ["M9", 270.840, 24.840], ["M9", 270.840, 26.840], ["M9", 270.840, 28.840],
  ["M9", 270.840, 62.840], ["M9", 270.840, 64.840], ["M9", 270.840, 66.840], ["M9", 270.840, 68.840], ["M9", 270.840, 70.840], ["M9", 270.840, 72.840], ["M9", 270.840, 74.840], ["M9", 270.840, 76.840], ["M9", 270.840, 78.840],
  ["M9", 270.840, 112.840], ["M9", 270.840, 114.840], ["M9", 270.840, 116.840], ["M9", 270.840, 118.840], ["M9", 270.840, 120.840], ["M9", 270.840, 122.840], ["M9", 270.840, 124.840], ["M9", 270.840, 126.840], ["M9", 270.840, 128.840],
  ["M9", 270.840, 162.840], ["M9", 270.840, 164.840], ["M9", 270.840, 166.840], ["M9", 270.840, 168.840], ["M9", 270.840, 170.840], ["M9", 270.840, 172.840], ["M9", 270.840, 174.840], ["M9", 270.840, 176.840], ["M9", 270.840, 178.840],
  ["M9", 270.840, 212.840], ["M9", 270.840, 214.840], ["M9", 270.840, 216.840], ["M9", 270.840, 218.840], ["M9", 270.840, 220.840], ["M9", 270.840, 222.840], ["M9", 270.840, 224.840], ["M9", 270.840, 226.840], ["M9", 270.840, 228.840],
  ["M9", 320.840, 12.840], ["M9", 320.840, 14.840], ["M9", 320.840, 16.840], ["M9", 320.840, 18.840], ["M9", 320.840, 20.840], ["M9", 320.840, 22.840], ["M9", 320.840, 24.840], ["M9", 320.840, 26.840], ["M9", 320.840, 28.840],
  ["M9", 320.840, 62.840], ["M9", 320.840, 64.840], ["M9", 320.840, 66.840], ["M9", 320.840, 68.840], ["M9", 320.840, 70.840], ["M9", 320.840, 72.840], ["M9", 320.840, 74.840], ["M9", 320.840, 76.840], ["M9", 320.840, 78.840],
  ["M9", 320.840, 112.840], ["M9", 320.840, 114.840], ["M9", 320.840, 116.840], ["M9", 320.840, 118.840], ["M9", 320.840, 120.840], ["M9", 320.840, 122.840], ["M9", 320.840, 124.840], ["M9", 320.840, 126.840], ["M9", 320.840, 128.840],
  ["M9", 320.840, 162.840], ["M9", 320.840, 164.840], ["M9", 320.840, 166.840], ["M9", 320.840, 168.840], ["M9", 320.840, 170.840], ["M9", 320.840, 172.840], ["M9", 320.840, 174.840], ["M9", 320.840, 176.840], ["M9", 320.840, 178.840],
  ["M9", 320.840, 212.840], ["M9", 320.840, 214.840], ["M9", 320.840, 216.840], ["M9", 320.840, 218.840], ["M9", 320.840, 220.840], ["M9", 320.840, 222.840], ["M9", 320.840, 224.840], ["M9", 320.840, 226.840], ["M9", 320.840, 228.840],
  ["M9", 370.840, 12.840], ["M9", 370.840, 14.840], ["M9", 370.840, 16.840], ["M9", 370.840, 18.840], ["M9", 370.840, 20.840], ["M9", 370.840, 22.840], ["M9", 370.840, 24.840], ["M9", 370.840, 26.840], ["M9", 370.840, 28.840],
  ["M9", 370.840, 62.840], ["M9", 370.840, 64.840], ["M9", 370.840, 66.840], ["M9", 370.840, 68.840], ["M9", 370.840, 70.840], ["M9", 370.840, 72.840], ["M9", 370.840, 74.840], ["M9", 370.840, 76.840], ["M9", 370.840, 78.840],
  ["M9", 370.840, 112.840], ["M9", 370.840, 114.840], ["M9", 370.840, 116.840], ["M9", 370.840, 118.840], ["M9", 370.840, 120.840], ["M9", 370.840, 122.840], ["M9", 370.840, 124.840], ["M9", 370.840, 126.840], ["M9", 370.840, 128.840],
  ["M9", 370.840, 162.840], ["M9", 370.840, 164.840], ["M9", 370.840, 166.840], ["M9", 370.840, 168.840], ["M9", 370.840, 170.840], ["M9", 370.840, 172.840], ["M9", 370.840, 174.840], ["M9", 370.840, 176.840], ["M9", 370.840, 178.840],
  ["M9", 370.840, 212.840], ["M9", 370.840, 214.840], ["M9", 370.840, 216.840], ["M9", 370.840, 218.840], ["M9", 370.840, 220.840], ["M9", 370.840, 222.840], ["M9", 370.840, 224.840], ["M9", 370.840, 226.840], ["M9", 370.840, 228.840],
  ["M9", 420.840, 12.840], ["M9", 420.840, 14.840], ["M9", 420.840, 16.840], ["M9", 420.840, 18.840], ["M9", 420.840, 20.840], ["M9", 420.840, 22.840], ["M9", 420.840, 24.840], ["M9", 420.840, 26.840], ["M9", 420.840, 28.840],
  ["M9", 420.840, 62.840], ["M9", 420.840, 64.840], ["M9", 420.840, 66.840], ["M9", 420.840, 68.840], ["M9", 420.840, 70.840], ["M9", 420.840, 72.840], ["M9", 420.840, 74.840], ["M9", 420.840, 76.840], ["M9", 420.840, 78.840],
  ["M9", 420.840, 112.840], ["M9", 420.840, 114.840], ["M9", 420.840, 116.840], ["M9", 420.840, 118.840], ["M9", 420.840, 120.840], ["M9", 420.840, 122.840], ["M9", 420.840, 124.840], ["M9", 420.840, 126.840], ["M9", 420.840, 128.840],
  ["M9", 420.840, 162.840], ["M9", 420.840, 164.840], ["M9", 420.840, 166.840], ["M9", 420.840, 168.840], ["M9", 420.840, 170.840], ["M9", 420.840, 172.840], ["M9", 420.840, 174.840], ["M9", 420.840, 176.840], ["M9", 420.840, 178.840],
  ["M9", 420.840, 212.840], ["M9", 420.840, 214.840], ["M9", 420.840, 216.840], ["M9", 420.840, 218.840], ["M9", 420.840, 220.840], ["M9", 420.840, 222.840], ["M9", 420.840, 224.840], ["M9", 420.840, 226.840], ["M9", 420.840, 228.840],
  ["M9", 470.840, 12.840], ["M9", 470.840, 14.840], ["M9", 470.840, 16.840], ["M9", 470.840, 18.840], ["M9", 470.840, 20.840], ["M9", 470.840, 22.840], ["M9", 470.840, 24.840], ["M9", 470.840, 26.840], ["M9", 470.840, 28.840],
  ["M9", 470.840, 62.840], ["M9", 470.840, 64.840], ["M9", 470.840, 66.840], ["M9", 470.840, 68.840], ["M9", 470.840, 70.840], ["M9", 470.840, 72.840], ["M9", 470.840, 74.840], ["M9", 470.840, 76.840], ["M9", 470.840, 78.840],
  ["M9", 470.840, 112.840], ["M9", 470.840, 114.840], ["M9", 470.840, 116.840], ["M9", 470.840, 118.840], ["M9", 470.840, 120.840], ["M9", 470.840, 122.840], ["M9", 470.840, 124.840], ["M9", 470.840, 126.840], ["M9", 470.840, 128.840],
  ["M9", 470.840, 162.840], ["M9", 470.840, 164.840], ["M9", 470.840, 166.840], ["M9", 470.840, 168.840], ["M9", 470.840, 170.840], ["M9", 470.840, 172.840], ["M9", 470.840, 174.840], ["M9", 470.840, 176.840], ["M9", 470.840, 178.840],
  ["M9", 470.840, 212.840], ["M9", 470.840, 214.840], ["M9", 470.840, 216.840], ["M9", 470.840, 218.840], ["M9", 470.840, 220.840], ["M9", 470.840, 222.840], ["M9", 470.840, 224.840], ["M9", 470.840, 226.840], ["M9", 470.840, 228.840],
]
sources.VSS = [
  ["M9", 43.040, 35.040], ["M9", 43.040, 37.040], ["M9", 43.040, 39.040], ["M9", 43.040, 41.040], ["M9", 43.040, 43.040], ["M9", 43.040, 45.040], ["M9", 43.040, 47.040], ["M9", 43.040, 49.040], ["M9", 43.040, 51.040],
  ["M9", 43.040, 85.040], ["M9", 43.040, 87.040], ["M9", 43.040, 89.040], ["M9", 43.040, 91.040], ["M9", 43.040, 93.040], ["M9", 43.040, 95.040], ["M9", 43.040, 97.040], ["M9", 43.040, 99.040], ["M9", 43.040, 101.040],
  ["M9", 43.040, 135.040], ["M9", 43.040, 137.040], ["M9", 43.040, 139.040], ["M9", 43.040, 141.040], ["M9", 43.040, 143.040], ["M9", 43.040, 145.040], ["M9", 43.040, 147.040], ["M9", 43.040, 149.040], ["M9", 43.040, 151.040],
  ["M9", 43.040, 185.040], ["M9", 43.040, 187.040], ["M9", 43.040, 189.040], ["M9", 43.040, 191.040], ["M9", 43.040, 193.040], ["M9", 43.040, 195.040], ["M9", 43.040, 197.040], ["M9", 43.040, 199.040], ["M9", 43.040, 201.040],
  ["M9", 43.040, 235.040], ["M9", 43.040, 237.040], ["M9", 43.040, 239.040], ["M9", 43.040, 241.040], ["M9", 43.040, 243.040], ["M9", 43.040, 245.040], ["M9", 43.040, 247.040], ["M9", 43.040, 249.040], ["M9", 43.040, 251.040],
  ["M9", 93.040, 35.040], ["M9", 93.040, 37.040], ["M9", 93.040, 39.040], ["M9", 93.040, 41.040], ["M9", 93.040, 43.040], ["M9", 93.040, 45.040], ["M9", 93.040, 47.040], ["M9", 93.040, 49.040], ["M9", 93.040, 51.040],
  ["M9", 93.040, 85.040], ["M9", 93.040, 87.040], ["M9", 93.040, 89.040], ["M9", 93.040, 91.040], ["M9", 93.040, 93.040], ["M9", 93.040, 95.040], ["M9", 93.040, 97.040], ["M9", 93.040, 99.040], ["M9", 93.040, 101.040],
  ["M9", 93.040, 135.040], ["M9", 93.040, 137.040], ["M9", 93.040, 139.040], ["M9", 93.040, 141.040], ["M9", 93.040, 143.040], ["M9", 93.040, 145.040], ["M9", 93.040, 147.040], ["M9", 93.040, 149.040], ["M9", 93.040, 151.040],
  ["M9", 93.040, 185.040], ["M9", 93.040, 187.040], ["M9", 93.040, 189.040], ["M9", 93.040, 191.040], ["M9", 93.040, 193.040], ["M9", 93.040, 195.040], ["M9", 93.040, 197.040], ["M9", 93.040, 199.040], ["M9", 93.040, 201.040],
  ["M9", 93.040, 235.040], ["M9", 93.040, 237.040], ["M9", 93.040, 239.040], ["M9", 93.040, 241.040], ["M9", 93.040, 243.040], ["M9", 93.040, 245.040], ["M9", 93.040, 247.040], ["M9", 93.040, 249.040], ["M9", 93.040, 251.040],
  ["M9", 143.040, 35.040], ["M9", 143.040, 37.040], ["M9", 143.040, 39.040], ["M9", 143.040, 41.040], ["M9", 143.040, 43.040], ["M9", 143.040, 45.040], ["M9", 143.040, 47.040], ["M9", 143.040, 49.040], ["M9", 143.040, 51.040],
  ["M9", 143.040, 85.040], ["M9", 143.040, 87.040], ["M9", 143.040, 89.040], ["M9", 143.040, 91.040], ["M9", 143.040, 93.040], ["M9", 143.040, 95.040], ["M9", 143.040, 97.040], ["M9", 143.040, 99.040], ["M9", 143.040, 101.040],
  ["M9", 143.040, 135.040], ["M9", 143.040, 137.040], ["M9", 143.040, 139.040], ["M9", 143.040, 141.040], ["M9", 143.040, 143.040], ["M9", 143.040, 145.040], ["M9", 143.040, 147.040], ["M9", 143.040, 149.040], ["M9", 143.040, 151.040],
  ["M9", 143.040, 185.040], ["M9", 143.040, 187.040], ["M9", 143.040, 189.040], ["M9", 143.040, 191.040], ["M9", 143.040, 193.040], ["M9", 143.040, 195.040], ["M9", 143.040, 197.040], ["M9", 143.040, 199.040], ["M9", 143.040, 201.040],
  ["M9", 143.040, 235.040], ["M9", 143.040, 237.040], ["M9", 143.040, 239.040], ["M9", 143.040, 241.040], ["M9", 143.040, 243.040], ["M9", 143.040, 245.040], ["M9", 143.040, 247.040], ["M9", 143.040, 249.040], ["M9", 143.040, 251.040],
  ["M9", 193.040, 35.040], ["M9", 193.040, 37.040], ["M9", 193.040, 39.040], ["M9", 193.040, 41.040], ["M9", 193.040, 43.040], ["M9", 193.040, 45.040], ["M9", 193.040, 47.040], ["M9", 193.040, 49.040], ["M9", 193.040, 51.040],
  ["M9", 193.040, 85.040], ["M9", 193.040, 87.040], ["M9", 193.040, 89.040], ["M9", 193.040, 91.040], ["M9", 193.040, 93.040], ["M9", 193.040, 95.040], ["M9", 193.040, 97.040], ["M9", 193.040, 99.040], ["M9", 193.040, 101.040],
  ["M9", 193.040, 135.040], ["M9", 193.040, 137.040], ["M9", 193.040, 139.040], ["M9", 193.040, 141.040], ["M9", 193.040, 143.040], ["M9", 193.040, 145.040], ["M9", 193.040, 147.040], ["M9", 193.040, 149.040], ["M9", 193.040, 151.040],
  ["M9", 193.040, 185.040], ["M9", 193.040, 187.040], ["M9", 193.040, 189.040], ["M9", 193.040, 191.040], ["M9", 193.040, 193.040], ["M9", 193.040, 195.040], ["M9", 193.040, 197.040], ["M9", 193.040, 199.040], ["M9", 193.040, 201.040],
  ["M9", 193.040, 235.040], ["M9", 193.040, 237.040], ["M9", 193.040, 239.040], ["M9", 193.040, 241.040], ["M9", 193.040, 243.040], ["M9", 193.040, 245.040], ["M9", 193.040, 247.040], ["M9", 193.040, 249.040], ["M9", 193.040, 251.040],
  ["M9", 243.040, 35.040], ["M9", 243.040, 37.040], ["M9", 243.040, 39.040], ["M9", 243.040, 41.040], ["M9", 243.040, 43.040], ["M9", 243.040, 45.040], ["M9", 243.040, 47.040], ["M9", 243.040, 49.040], ["M9", 243.040, 51.040],
  ["M9", 243.040, 85.040], ["M9", 243.040, 87.040], ["M9", 243.040, 89.040], ["M9", 243.040, 91.040], ["M9", 243.040, 93.040], ["M9", 243.040, 95.040], ["M9", 243.040, 97.040], ["M9", 243.040, 99.040], ["M9", 243.040, 101.040],
  ["M9", 243.040, 135.040], ["M9", 243.040, 137.040], ["M9", 243.040, 139.040], ["M9", 243.040, 141.040], ["M9", 243.040, 143.040], ["M9", 243.040, 145.040], ["M9", 243.040, 147.040], ["M9", 243.040, 149.040], ["M9", 243.040, 151.040],
  ["M9", 243.040, 185.040], ["M9", 243.040, 187.040], ["M9", 243.040, 189.040], ["M9", 243.040, 191.040], ["M9", 243.040, 193.040], ["M9", 243.040, 195.040], ["M9", 243.040, 197.040], ["M9", 243.040, 199.040], ["M9", 243.040, 201.040],
  ["M9", 243.040, 235.040], ["M9", 243.040, 237.040], ["M9", 243.040, 239.040], ["M9", 243.040, 241.040], ["M9", 243.040, 243.040], ["M9", 243.040, 245.040], ["M9", 243.040, 247.040], ["M9", 243.040, 249.040], ["M9", 243.040, 251.040],
  ["M9", 293.040, 35.040], ["M9", 293.040, 37.040], ["M9", 293.040, 39.040], ["M9", 293.040, 41.040], ["M9", 293.040, 43.040], ["M9", 293.040, 45.040], ["M9", 293.040, 47.040], ["M9", 293.040, 49.040], ["M9", 293.040, 51.040],
  ["M9", 293.040, 85.040], ["M9", 293.040, 87.040], ["M9", 293.040, 89.040], ["M9", 293.040, 91.040], ["M9", 293.040, 93.040], ["M9", 293.040, 95.040], ["M9", 293.040, 97.040], ["M9", 293.040, 99.040], ["M9", 293.040, 101.040],
  ["M9", 293.040, 135.040], ["M9", 293.040, 137.040], ["M9", 293.040, 139.040], ["M9", 293.040, 141.040], ["M9", 293.040, 143.040], ["M9", 293.040, 145.040], ["M9", 293.040, 147.040], ["M9", 293.040, 149.040], ["M9", 293.040, 151.040],
  ["M9", 293.040, 185.040], ["M9", 293.040, 187.040], ["M9", 293.040, 189.040], ["M9", 293.040, 191.040], ["M9", 293.040, 193.040], ["M9", 293.040, 195.040], ["M9", 293.040, 197.040], ["M9", 293.040, 199.040], ["M9", 293.040, 201.040],
  ["M9", 293.040, 235.040], ["M9", 293.040, 237.040], ["M9", 293.040, 239.040], ["M9", 293.040, 241.040], ["M9", 293.040, 243.040], ["M9", 293.040, 245.040], ["M9", 293.040, 247.040], ["M9", 293.040, 249.040], ["M9", 293.040, 251.040],
  ["M9", 343.040, 35.040], ["M9", 343.040, 37.040], ["M9", 343.040, 39.040], ["M9", 343.040, 41.040], ["M9", 343.040, 43.040], ["M9", 343.040, 45.040], ["M9", 343.040, 47.040], ["M9", 343.040, 49.040], ["M9", 343.040, 51.040],
  ["M9", 343.040, 85.040], ["M9", 343.040, 87.040], ["M9", 343.040, 89.040], ["M9", 343.040, 91.040], ["M9", 343.040, 93.040], ["M9", 343.040, 95.040], ["M9", 343.040, 97.040], ["M9", 343.040, 99.040], ["M9", 343.040, 101.040],
  ["M9", 343.040, 135.040], ["M9", 343.040, 137.040], ["M9", 343.040, 139.040], ["M9", 343.040, 141.040], ["M9", 343.040, 143.040], ["M9", 343.040, 145.040], ["M9", 343.040, 147.040], ["M9", 343.040, 149.040], ["M9", 343.040, 151.040],
  ["M9", 343.040, 185.040], ["M9", 343.040, 187.040], ["M9", 343.040, 189.040], ["M9", 343.040, 191.040], ["M9", 343.040, 193.040], ["M9", 343.040, 195.040], ["M9", 343.040, 197.040], ["M9", 343.040, 199.040], ["M9", 343.040, 201.040],
  ["M9", 343.040, 235.040], ["M9", 343.040, 237.040], ["M9", 343.040, 239.040], ["M9", 343.040, 241.040], ["M9", 343.040, 243.040], ["M9", 343.040, 245.040], ["M9", 343.040, 247.040], ["M9", 343.040, 249.040], ["M9", 343.040, 251.040],
  ["M9", 393.040, 35.040], ["M9", 393.040, 37.040], ["M9", 393.040, 39.040], ["M9", 393.040, 41.040], ["M9", 393.040, 43.040], ["M9", 393.040, 45.040], ["M9", 393.040, 47.040], ["M9", 393.040, 49.040], ["M9", 393.040, 51.040],
  ["M9", 393.040, 85.040], ["M9", 393.040, 87.040], ["M9", 393.040, 89.040], ["M9", 393.040, 91.040], ["M9", 393.040, 93.040], ["M9", 393.040, 95.040], ["M9", 393.040, 97.040], ["M9", 393.040, 99.040], ["M9", 393.040, 101.040],
  ["M9", 393.040, 135.040], ["M9", 393.040, 137.040], ["M9", 393.040, 139.040], ["M9", 393.040, 141.040], ["M9", 393.040, 143.040], ["M9", 393.040, 145.040], ["M9", 393.040, 147.040], ["M9", 393.040, 149.040], ["M9", 393.040, 151.040],
  ["M9", 393.040, 185.040], ["M9", 393.040, 187.040], ["M9", 393.040, 189.040], ["M9", 393.040, 191.040], ["M9", 393.040, 193.040], ["M9", 393.040, 195.040], ["M9", 393.040, 197.040], ["M9", 393.040, 199.040], ["M9", 393.040, 201.040],
  ["M9", 393.040, 235.040], ["M9", 393.040, 237.040], ["M9", 393.040, 239.040], ["M9", 393.040, 241.040], ["M9", 393.040, 243.040], ["M9", 393.040, 245.040], ["M9", 393.040, 247.040], ["M9", 393.040, 249.040], ["M9", 393.040, 251.040],
  ["M9", 443.040, 35.040], ["M9", 443.040, 37.040], ["M9", 443.040, 39.040], ["M9", 443.040, 41.040], ["M9", 443.040, 43.040], ["M9", 443.040, 45.040], ["M9", 443.040, 47.040], ["M9", 443.040, 49.040], ["M9", 443.040, 51.040],
  ["M9", 443.040, 85.040], ["M9", 443.040, 87.040], ["M9", 443.040, 89.040], ["M9", 443.040, 91.040], ["M9", 443.040, 93.040], ["M9", 443.040, 95.040], ["M9", 443.040, 97.040], ["M9", 443.040, 99.040], ["M9", 443.040, 101.040],
  ["M9", 443.040, 135.040], ["M9", 443.040, 137.040], ["M9", 443.040, 139.040], ["M9", 443.040, 141.040], ["M9", 443.040, 143.040], ["M9", 443.040, 145.040], ["M9", 443.040, 147.040], ["M9", 443.040, 149.040], ["M9", 443.040, 151.040],
  ["M9", 443.040, 185.040], ["M9", 443.040, 187.040], ["M9", 443.040, 189.040], ["M9", 443.040, 191.040], ["M9", 443.040, 193.040], ["M9", 443.040, 195.040], ["M9", 443.040, 197.040], ["M9", 443.040, 199.040], ["M9", 443.040, 201.040],
  ["M9", 443.040, 235.040], ["M9", 443.040, 237.040], ["M9", 443.040, 239.040], ["M9", 443.040, 241.040], ["M9", 443.040, 243.040], ["M9", 443.040, 245.040], ["M9", 443.040, 247.040], ["M9", 443.040, 249.040], ["M9", 443.040, 251.040],
  ["M9", 493.040, 35.040], ["M9", 493.040, 37.040], ["M9", 493.040, 39.040], ["M9", 493.040, 41.040], ["M9", 493.040, 43.040], ["M9", 493.040, 45.040], ["M9", 493.040, 47.040], ["M9", 493.040, 49.040], ["M9", 493.040, 51.040],
  ["M9", 493.040, 85.040], ["M9", 493.040, 87.040], ["M9", 493.040, 89.040], ["M9", 493.040, 91.040], ["M9", 493.040, 93.040], ["M9", 493.040, 95.040], ["M9", 493.040, 97.040], ["M9", 493.040, 99.040], ["M9", 493.040, 101.040],
  ["M9", 493.040, 135.040], ["M9", 493.040, 137.040], ["M9", 493.040, 139.040], ["M9", 493.040, 141.040], ["M9", 493.040, 143.040], ["M9", 493.040, 145.040], ["M9", 493.040, 147.040], ["M9", 493.040, 149.040], ["M9", 493.040, 151.040],
  ["M9", 493.040, 185.040], ["M9", 493.040, 187.040], ["M9", 493.040, 189.040], ["M9", 493.040, 191.040], ["M9", 493.040, 193.040], ["M9", 493.040, 195.040], ["M9", 493.040, 197.040], ["M9", 493.040, 199.040], ["M9", 493.040, 201.040],
  ["M9", 493.040, 235.040], ["M9", 493.040, 237.040], ["M9", 493.040, 239.040], ["M9", 493.040, 241.040], ["M9", 493.040, 243.040], ["M9", 493.040, 245.040], ["M9", 493.040, 247.040], ["M9", 493.040, 249.040], ["M9", 493.040, 251.040],
]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["build/eco/rtl/macros/fakeregfile_32x46.v"]

[[macro]]
name = "qm_slice"
lef = "build/qm_slice_eco/views/qm_slice.lef"
gds = "build/qm_slice_eco/6_final.gds"
lib = { slow = "build/qm_slice_eco/views/qm_slice_slow.lib", fast = "build/qm_slice_eco/views/qm_slice_fast.lib", typical = "build/qm_slice_eco/views/qm_slice_typical.lib" }
report = "build/signoff/qm_slice_eco/report.json"

# The scan controls change only between patterns and are held in functional
# mode; the flow times them with an early arrival.
[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_mode"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Scan, mode and reset pins in functional mode: the scan pins are timed
# against clk as a tester drives them; the resets are asynchronous and bounded
# by their own maximum delays.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Shift: the tester's pins settle within 40% of the 10 ns shift period.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the top's own chains after placement; the RTL declares the ports and ties the top's outputs low, and scan_en now also selects every scan input"

# Each egress link answers with its own slice's addresses: its base,
# link * PAGES * 16, plus an address within the slice, which the slice
# delivers as a 16-bit field. Over a link's whole address range the base fixes
# bits b of each lane (lane 0 bit b, lane 1 bit b + 19):
#   links 0, 3, 4, 7: b = 15 to 18;  links 1, 6: 16 to 18;  link 2: 17, 18;
#   link 5: 18.
# Synthesis sees only part of that, since the slice is a hard block whose
# address bit 15 it cannot know to be 0. The names below are the 24 bits that
# the top's synthesized netlist ties low (1_synth.v), each of them one that
# the base fixes; a constant output bit outside this list fails the check.
[[allow]]
what = "constant_output"
names = [
  "egr0_rsp_addr[16]", "egr0_rsp_addr[17]", "egr0_rsp_addr[18]",
  "egr0_rsp_addr[35]", "egr0_rsp_addr[36]", "egr0_rsp_addr[37]",
  "egr1_rsp_addr[17]", "egr1_rsp_addr[18]", "egr1_rsp_addr[36]", "egr1_rsp_addr[37]",
  "egr2_rsp_addr[17]", "egr2_rsp_addr[18]", "egr2_rsp_addr[36]", "egr2_rsp_addr[37]",
  "egr3_rsp_addr[18]", "egr3_rsp_addr[37]",
  "egr4_rsp_addr[18]", "egr4_rsp_addr[37]",
  "egr5_rsp_addr[18]", "egr5_rsp_addr[37]",
  "egr6_rsp_addr[18]", "egr6_rsp_addr[37]",
  "egr7_rsp_addr[18]", "egr7_rsp_addr[37]",
]
reason = "upper address bits fixed by the egress link's slice base"

# Clock-domain crossings: the reset pins into their two-stage synchronizers,
# and the top's ring node as in every slice.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.u_sync.stage1"]
modes = ["func"]
reason = "the core reset pin into its two-stage synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_ring_reset_sync.u_sync.stage1"]
modes = ["func"]
reason = "the ring reset pin into its two-stage synchronizer on cfg_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_node.acknowledge"]
reason = "handshake levels of the top's ring node, each into its own two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
to = ["u_ring_node.u_reset_sync.stage1"]
reason = "the distributed core reset as the top's ring side sees it, through a two-stage synchronizer on cfg_clk"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_slice*.rst_n"]
reason = "inside each slice rst_n meets cfg_clk only at its ring node's two-stage synchronizer, which the slice's own crossings check covers"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.reg_addr"]
to = ["u_ring_node.read_hold"]
reason = "the register number is held while the request is raised, and the clk side reads with it only when the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.read_hold"]
to = ["u_ring_node.reg_wdata"]
reason = "read data held in the clk domain before the acknowledge rises, and loaded on cfg_clk only once the synchronized acknowledge is high"
