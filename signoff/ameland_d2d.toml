include = "signoff/ameland_d2d.limits.toml"
design = "design.json"

# the shift mode's timing audit of this size needs more than the default time
patience = 8

[files]
synth = "build/synth/ameland_d2d.v"
def = "build/final/ameland_d2d.def"
gds = "build/final/ameland_d2d.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/ameland_d2d_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ameland_d2d_shift.sdc"]

# memories, with the project's own models
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_64x28"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x28.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x28.lib" }
model = ["rtl/macros/fakeram7_64x28.v"]

# scan, added in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold the scan data for half a cycle where a chain changes clock domain"

# static drop, fed where the die grid lands on the block, as the power grid stage places the points
[power]
mode = "func"
sources.VDD = [["M9", 5.080, 4.080], ["M9", 5.080, 16.080], ["M9", 5.080, 28.080], ["M9", 5.080, 40.080],
    ["M9", 5.080, 52.080], ["M9", 5.080, 64.080], ["M9", 5.080, 76.080], ["M9", 5.080, 88.080],
    ["M9", 5.080, 100.080], ["M9", 5.080, 112.080], ["M9", 5.080, 124.080], ["M9", 5.080, 136.080],
    ["M9", 5.080, 148.080], ["M9", 5.080, 160.080], ["M9", 5.080, 172.080], ["M9", 5.080, 184.080],
    ["M9", 5.080, 196.080], ["M9", 5.080, 208.080], ["M9", 11.080, 4.080], ["M9", 11.080, 16.080],
    ["M9", 11.080, 28.080], ["M9", 11.080, 40.080], ["M9", 11.080, 52.080], ["M9", 11.080, 64.080],
    ["M9", 11.080, 76.080], ["M9", 11.080, 88.080], ["M9", 11.080, 100.080], ["M9", 11.080, 112.080],
    ["M9", 11.080, 124.080], ["M9", 11.080, 136.080], ["M9", 11.080, 148.080], ["M9", 11.080, 160.080],
    ["M9", 11.080, 172.080], ["M9", 11.080, 184.080], ["M9", 11.080, 196.080], ["M9", 11.080, 208.080],
    ["M9", 17.080, 4.080], ["M9", 17.080, 16.080], ["M9", 17.080, 28.080], ["M9", 17.080, 40.080],
    ["M9", 17.080, 52.080], ["M9", 17.080, 64.080], ["M9", 17.080, 76.080], ["M9", 17.080, 88.080],
    ["M9", 17.080, 100.080], ["M9", 17.080, 112.080], ["M9", 17.080, 124.080], ["M9", 17.080, 136.080],
    ["M9", 17.080, 148.080], ["M9", 17.080, 160.080], ["M9", 17.080, 172.080], ["M9", 17.080, 184.080],
    ["M9", 17.080, 196.080], ["M9", 17.080, 208.080], ["M9", 23.080, 4.080], ["M9", 23.080, 16.080],
    ["M9", 23.080, 28.080], ["M9", 23.080, 40.080], ["M9", 23.080, 52.080], ["M9", 23.080, 64.080],
    ["M9", 23.080, 76.080], ["M9", 23.080, 88.080], ["M9", 23.080, 100.080], ["M9", 23.080, 112.080],
    ["M9", 23.080, 124.080], ["M9", 23.080, 136.080], ["M9", 23.080, 148.080], ["M9", 23.080, 160.080],
    ["M9", 23.080, 172.080], ["M9", 23.080, 184.080], ["M9", 23.080, 196.080], ["M9", 23.080, 208.080],
    ["M9", 29.080, 4.080], ["M9", 29.080, 16.080], ["M9", 29.080, 28.080], ["M9", 29.080, 40.080],
    ["M9", 29.080, 52.080], ["M9", 29.080, 64.080], ["M9", 29.080, 76.080], ["M9", 29.080, 88.080],
    ["M9", 29.080, 100.080], ["M9", 29.080, 112.080], ["M9", 29.080, 124.080], ["M9", 29.080, 136.080],
    ["M9", 29.080, 148.080], ["M9", 29.080, 160.080], ["M9", 29.080, 172.080], ["M9", 29.080, 184.080],
    ["M9", 29.080, 196.080], ["M9", 29.080, 208.080], ["M9", 35.080, 4.080], ["M9", 35.080, 16.080],
    ["M9", 35.080, 28.080], ["M9", 35.080, 40.080], ["M9", 35.080, 52.080], ["M9", 35.080, 64.080],
    ["M9", 35.080, 76.080], ["M9", 35.080, 88.080], ["M9", 35.080, 100.080], ["M9", 35.080, 112.080],
    ["M9", 35.080, 124.080], ["M9", 35.080, 136.080], ["M9", 35.080, 148.080], ["M9", 35.080, 160.080],
    ["M9", 35.080, 172.080], ["M9", 35.080, 184.080], ["M9", 35.080, 196.080], ["M9", 35.080, 208.080],
    ["M9", 41.080, 4.080], ["M9", 41.080, 16.080], ["M9", 41.080, 28.080], ["M9", 41.080, 40.080],
    ["M9", 41.080, 52.080], ["M9", 41.080, 64.080], ["M9", 41.080, 76.080], ["M9", 41.080, 88.080],
    ["M9", 41.080, 100.080], ["M9", 41.080, 112.080], ["M9", 41.080, 124.080], ["M9", 41.080, 136.080],
    ["M9", 41.080, 148.080], ["M9", 41.080, 160.080], ["M9", 41.080, 172.080], ["M9", 41.080, 184.080],
    ["M9", 41.080, 196.080], ["M9", 41.080, 208.080], ["M9", 47.080, 4.080], ["M9", 47.080, 16.080],
    ["M9", 47.080, 28.080], ["M9", 47.080, 40.080], ["M9", 47.080, 52.080], ["M9", 47.080, 64.080],
    ["M9", 47.080, 76.080], ["M9", 47.080, 88.080], ["M9", 47.080, 100.080], ["M9", 47.080, 112.080],
    ["M9", 47.080, 124.080], ["M9", 47.080, 136.080], ["M9", 47.080, 148.080], ["M9", 47.080, 160.080],
    ["M9", 47.080, 172.080], ["M9", 47.080, 184.080], ["M9", 47.080, 196.080], ["M9", 47.080, 208.080],
    ["M9", 53.080, 4.080], ["M9", 53.080, 16.080], ["M9", 53.080, 28.080], ["M9", 53.080, 40.080],
    ["M9", 53.080, 52.080], ["M9", 53.080, 64.080], ["M9", 53.080, 76.080], ["M9", 53.080, 88.080],
    ["M9", 53.080, 100.080], ["M9", 53.080, 112.080], ["M9", 53.080, 124.080], ["M9", 53.080, 136.080],
    ["M9", 53.080, 148.080], ["M9", 53.080, 160.080], ["M9", 53.080, 172.080], ["M9", 53.080, 184.080],
    ["M9", 53.080, 196.080], ["M9", 53.080, 208.080], ["M9", 59.080, 4.080], ["M9", 59.080, 16.080],
    ["M9", 59.080, 28.080], ["M9", 59.080, 40.080], ["M9", 59.080, 52.080], ["M9", 59.080, 64.080],
    ["M9", 59.080, 76.080], ["M9", 59.080, 88.080], ["M9", 59.080, 100.080], ["M9", 59.080, 112.080],
    ["M9", 59.080, 124.080], ["M9", 59.080, 136.080], ["M9", 59.080, 148.080], ["M9", 59.080, 160.080],
    ["M9", 59.080, 172.080], ["M9", 59.080, 184.080], ["M9", 59.080, 196.080], ["M9", 59.080, 208.080],
    ["M9", 65.080, 4.080], ["M9", 65.080, 16.080], ["M9", 65.080, 28.080], ["M9", 65.080, 40.080],
    ["M9", 65.080, 52.080], ["M9", 65.080, 64.080], ["M9", 65.080, 76.080], ["M9", 65.080, 88.080],
    ["M9", 65.080, 100.080], ["M9", 65.080, 112.080], ["M9", 65.080, 124.080], ["M9", 65.080, 136.080],
    ["M9", 65.080, 148.080], ["M9", 65.080, 160.080], ["M9", 65.080, 172.080], ["M9", 65.080, 184.080],
    ["M9", 65.080, 196.080], ["M9", 65.080, 208.080], ["M9", 71.080, 4.080], ["M9", 71.080, 16.080],
    ["M9", 71.080, 28.080], ["M9", 71.080, 40.080], ["M9", 71.080, 52.080], ["M9", 71.080, 64.080],
    ["M9", 71.080, 76.080], ["M9", 71.080, 88.080], ["M9", 71.080, 100.080], ["M9", 71.080, 112.080],
    ["M9", 71.080, 124.080], ["M9", 71.080, 136.080], ["M9", 71.080, 148.080], ["M9", 71.080, 160.080],
    ["M9", 71.080, 172.080], ["M9", 71.080, 184.080], ["M9", 71.080, 196.080], ["M9", 71.080, 208.080],
    ["M9", 77.080, 4.080], ["M9", 77.080, 16.080], ["M9", 77.080, 28.080], ["M9", 77.080, 40.080],
    ["M9", 77.080, 52.080], ["M9", 77.080, 64.080], ["M9", 77.080, 76.080], ["M9", 77.080, 88.080],
    ["M9", 77.080, 100.080], ["M9", 77.080, 112.080], ["M9", 77.080, 124.080], ["M9", 77.080, 136.080],
    ["M9", 77.080, 148.080], ["M9", 77.080, 160.080], ["M9", 77.080, 172.080], ["M9", 77.080, 184.080],
    ["M9", 77.080, 196.080], ["M9", 77.080, 208.080], ["M9", 83.080, 4.080], ["M9", 83.080, 16.080],
    ["M9", 83.080, 28.080], ["M9", 83.080, 40.080], ["M9", 83.080, 52.080], ["M9", 83.080, 64.080],
    ["M9", 83.080, 76.080], ["M9", 83.080, 88.080], ["M9", 83.080, 100.080], ["M9", 83.080, 112.080],
    ["M9", 83.080, 124.080], ["M9", 83.080, 136.080], ["M9", 83.080, 148.080], ["M9", 83.080, 160.080],
    ["M9", 83.080, 172.080], ["M9", 83.080, 184.080], ["M9", 83.080, 196.080], ["M9", 83.080, 208.080],
    ["M9", 89.080, 4.080], ["M9", 89.080, 16.080], ["M9", 89.080, 28.080], ["M9", 89.080, 40.080],
    ["M9", 89.080, 52.080], ["M9", 89.080, 64.080], ["M9", 89.080, 76.080], ["M9", 89.080, 88.080],
    ["M9", 89.080, 100.080], ["M9", 89.080, 112.080], ["M9", 89.080, 124.080], ["M9", 89.080, 136.080],
    ["M9", 89.080, 148.080], ["M9", 89.080, 160.080], ["M9", 89.080, 172.080], ["M9", 89.080, 184.080],
    ["M9", 89.080, 196.080], ["M9", 89.080, 208.080], ["M9", 95.080, 4.080], ["M9", 95.080, 16.080],
    ["M9", 95.080, 28.080], ["M9", 95.080, 40.080], ["M9", 95.080, 52.080], ["M9", 95.080, 64.080],
    ["M9", 95.080, 76.080], ["M9", 95.080, 88.080], ["M9", 95.080, 100.080], ["M9", 95.080, 112.080],
    ["M9", 95.080, 124.080], ["M9", 95.080, 136.080], ["M9", 95.080, 148.080], ["M9", 95.080, 160.080],
    ["M9", 95.080, 172.080], ["M9", 95.080, 184.080], ["M9", 95.080, 196.080], ["M9", 95.080, 208.080],
    ["M9", 101.080, 4.080], ["M9", 101.080, 16.080], ["M9", 101.080, 28.080], ["M9", 101.080, 40.080],
    ["M9", 101.080, 52.080], ["M9", 101.080, 64.080], ["M9", 101.080, 76.080], ["M9", 101.080, 88.080],
    ["M9", 101.080, 100.080], ["M9", 101.080, 112.080], ["M9", 101.080, 124.080], ["M9", 101.080, 136.080],
    ["M9", 101.080, 148.080], ["M9", 101.080, 160.080], ["M9", 101.080, 172.080], ["M9", 101.080, 184.080],
    ["M9", 101.080, 196.080], ["M9", 101.080, 208.080], ["M9", 107.080, 112.080], ["M9", 107.080, 124.080],
    ["M9", 107.080, 136.080], ["M9", 107.080, 148.080], ["M9", 107.080, 160.080], ["M9", 107.080, 172.080],
    ["M9", 107.080, 184.080], ["M9", 107.080, 196.080], ["M9", 107.080, 208.080], ["M9", 113.080, 112.080],
    ["M9", 113.080, 124.080], ["M9", 113.080, 136.080], ["M9", 113.080, 148.080], ["M9", 113.080, 160.080],
    ["M9", 113.080, 172.080], ["M9", 113.080, 184.080], ["M9", 113.080, 196.080], ["M9", 113.080, 208.080],
    ["M9", 119.080, 112.080], ["M9", 119.080, 124.080], ["M9", 119.080, 136.080], ["M9", 119.080, 148.080],
    ["M9", 119.080, 160.080], ["M9", 119.080, 172.080], ["M9", 119.080, 184.080], ["M9", 119.080, 196.080],
    ["M9", 119.080, 208.080], ["M9", 125.080, 112.080], ["M9", 125.080, 124.080], ["M9", 125.080, 136.080],
    ["M9", 125.080, 148.080], ["M9", 125.080, 160.080], ["M9", 125.080, 172.080], ["M9", 125.080, 184.080],
    ["M9", 125.080, 196.080], ["M9", 125.080, 208.080], ["M9", 131.080, 112.080], ["M9", 131.080, 124.080],
    ["M9", 131.080, 136.080], ["M9", 131.080, 148.080], ["M9", 131.080, 160.080], ["M9", 131.080, 172.080],
    ["M9", 131.080, 184.080], ["M9", 131.080, 196.080], ["M9", 131.080, 208.080], ["M9", 137.080, 112.080],
    ["M9", 137.080, 124.080], ["M9", 137.080, 136.080], ["M9", 137.080, 148.080], ["M9", 137.080, 160.080],
    ["M9", 137.080, 172.080], ["M9", 137.080, 184.080], ["M9", 137.080, 196.080], ["M9", 137.080, 208.080],
    ["M9", 143.080, 112.080], ["M9", 143.080, 124.080], ["M9", 143.080, 136.080], ["M9", 143.080, 148.080],
    ["M9", 143.080, 160.080], ["M9", 143.080, 172.080], ["M9", 143.080, 184.080], ["M9", 143.080, 196.080],
    ["M9", 143.080, 208.080], ["M9", 149.080, 112.080], ["M9", 149.080, 124.080], ["M9", 149.080, 136.080],
    ["M9", 149.080, 148.080], ["M9", 149.080, 160.080], ["M9", 149.080, 172.080], ["M9", 149.080, 184.080],
    ["M9", 149.080, 196.080], ["M9", 149.080, 208.080], ["M9", 155.080, 112.080], ["M9", 155.080, 124.080],
    ["M9", 155.080, 136.080], ["M9", 155.080, 148.080], ["M9", 155.080, 160.080], ["M9", 155.080, 172.080],
    ["M9", 155.080, 184.080], ["M9", 155.080, 196.080], ["M9", 155.080, 208.080], ["M9", 161.080, 112.080],
    ["M9", 161.080, 124.080], ["M9", 161.080, 136.080], ["M9", 161.080, 148.080], ["M9", 161.080, 160.080],
    ["M9", 161.080, 172.080], ["M9", 161.080, 184.080], ["M9", 161.080, 196.080], ["M9", 161.080, 208.080],
    ["M9", 167.080, 112.080], ["M9", 167.080, 124.080], ["M9", 167.080, 136.080], ["M9", 167.080, 148.080],
    ["M9", 167.080, 160.080], ["M9", 167.080, 172.080], ["M9", 167.080, 184.080], ["M9", 167.080, 196.080],
    ["M9", 167.080, 208.080], ["M9", 173.080, 112.080], ["M9", 173.080, 124.080], ["M9", 173.080, 136.080],
    ["M9", 173.080, 148.080], ["M9", 173.080, 160.080], ["M9", 173.080, 172.080], ["M9", 173.080, 184.080],
    ["M9", 173.080, 196.080], ["M9", 173.080, 208.080], ["M9", 179.080, 112.080], ["M9", 179.080, 124.080],
    ["M9", 179.080, 136.080], ["M9", 179.080, 148.080], ["M9", 179.080, 160.080], ["M9", 179.080, 172.080],
    ["M9", 179.080, 184.080], ["M9", 179.080, 196.080], ["M9", 179.080, 208.080], ["M9", 185.080, 112.080],
    ["M9", 185.080, 124.080], ["M9", 185.080, 136.080], ["M9", 185.080, 148.080], ["M9", 185.080, 160.080],
    ["M9", 185.080, 172.080], ["M9", 185.080, 184.080], ["M9", 185.080, 196.080], ["M9", 185.080, 208.080],
    ["M9", 191.080, 112.080], ["M9", 191.080, 124.080], ["M9", 191.080, 136.080], ["M9", 191.080, 148.080],
    ["M9", 191.080, 160.080], ["M9", 191.080, 172.080], ["M9", 191.080, 184.080], ["M9", 191.080, 196.080],
    ["M9", 191.080, 208.080], ["M9", 197.080, 112.080], ["M9", 197.080, 124.080], ["M9", 197.080, 136.080],
    ["M9", 197.080, 148.080], ["M9", 197.080, 160.080], ["M9", 197.080, 172.080], ["M9", 197.080, 184.080],
    ["M9", 197.080, 196.080], ["M9", 197.080, 208.080], ["M9", 203.080, 112.080], ["M9", 203.080, 124.080],
    ["M9", 203.080, 136.080], ["M9", 203.080, 148.080], ["M9", 203.080, 160.080], ["M9", 203.080, 172.080],
    ["M9", 203.080, 184.080], ["M9", 203.080, 196.080], ["M9", 203.080, 208.080], ["M9", 209.080, 112.080],
    ["M9", 209.080, 124.080], ["M9", 209.080, 136.080], ["M9", 209.080, 148.080], ["M9", 209.080, 160.080],
    ["M9", 209.080, 172.080], ["M9", 209.080, 184.080], ["M9", 209.080, 196.080], ["M9", 209.080, 208.080],
    ["M9", 215.080, 112.080], ["M9", 215.080, 124.080], ["M9", 215.080, 136.080], ["M9", 215.080, 148.080],
    ["M9", 215.080, 160.080], ["M9", 215.080, 172.080], ["M9", 215.080, 184.080], ["M9", 215.080, 196.080],
    ["M9", 215.080, 208.080]]
sources.VSS = [["M9", 2.080, 10.080], ["M9", 2.080, 22.080], ["M9", 2.080, 34.080], ["M9", 2.080, 46.080],
    ["M9", 2.080, 58.080], ["M9", 2.080, 70.080], ["M9", 2.080, 82.080], ["M9", 2.080, 94.080],
    ["M9", 2.080, 106.080], ["M9", 2.080, 118.080], ["M9", 2.080, 130.080], ["M9", 2.080, 142.080],
    ["M9", 2.080, 154.080], ["M9", 2.080, 166.080], ["M9", 2.080, 178.080], ["M9", 2.080, 190.080],
    ["M9", 2.080, 202.080], ["M9", 2.080, 214.080], ["M9", 8.080, 10.080], ["M9", 8.080, 22.080],
    ["M9", 8.080, 34.080], ["M9", 8.080, 46.080], ["M9", 8.080, 58.080], ["M9", 8.080, 70.080],
    ["M9", 8.080, 82.080], ["M9", 8.080, 94.080], ["M9", 8.080, 106.080], ["M9", 8.080, 118.080],
    ["M9", 8.080, 130.080], ["M9", 8.080, 142.080], ["M9", 8.080, 154.080], ["M9", 8.080, 166.080],
    ["M9", 8.080, 178.080], ["M9", 8.080, 190.080], ["M9", 8.080, 202.080], ["M9", 8.080, 214.080],
    ["M9", 14.080, 10.080], ["M9", 14.080, 22.080], ["M9", 14.080, 34.080], ["M9", 14.080, 46.080],
    ["M9", 14.080, 58.080], ["M9", 14.080, 70.080], ["M9", 14.080, 82.080], ["M9", 14.080, 94.080],
    ["M9", 14.080, 106.080], ["M9", 14.080, 118.080], ["M9", 14.080, 130.080], ["M9", 14.080, 142.080],
    ["M9", 14.080, 154.080], ["M9", 14.080, 166.080], ["M9", 14.080, 178.080], ["M9", 14.080, 190.080],
    ["M9", 14.080, 202.080], ["M9", 14.080, 214.080], ["M9", 20.080, 10.080], ["M9", 20.080, 22.080],
    ["M9", 20.080, 34.080], ["M9", 20.080, 46.080], ["M9", 20.080, 58.080], ["M9", 20.080, 70.080],
    ["M9", 20.080, 82.080], ["M9", 20.080, 94.080], ["M9", 20.080, 106.080], ["M9", 20.080, 118.080],
    ["M9", 20.080, 130.080], ["M9", 20.080, 142.080], ["M9", 20.080, 154.080], ["M9", 20.080, 166.080],
    ["M9", 20.080, 178.080], ["M9", 20.080, 190.080], ["M9", 20.080, 202.080], ["M9", 20.080, 214.080],
    ["M9", 26.080, 10.080], ["M9", 26.080, 22.080], ["M9", 26.080, 34.080], ["M9", 26.080, 46.080],
    ["M9", 26.080, 58.080], ["M9", 26.080, 70.080], ["M9", 26.080, 82.080], ["M9", 26.080, 94.080],
    ["M9", 26.080, 106.080], ["M9", 26.080, 118.080], ["M9", 26.080, 130.080], ["M9", 26.080, 142.080],
    ["M9", 26.080, 154.080], ["M9", 26.080, 166.080], ["M9", 26.080, 178.080], ["M9", 26.080, 190.080],
    ["M9", 26.080, 202.080], ["M9", 26.080, 214.080], ["M9", 32.080, 10.080], ["M9", 32.080, 22.080],
    ["M9", 32.080, 34.080], ["M9", 32.080, 46.080], ["M9", 32.080, 58.080], ["M9", 32.080, 70.080],
    ["M9", 32.080, 82.080], ["M9", 32.080, 94.080], ["M9", 32.080, 106.080], ["M9", 32.080, 118.080],
    ["M9", 32.080, 130.080], ["M9", 32.080, 142.080], ["M9", 32.080, 154.080], ["M9", 32.080, 166.080],
    ["M9", 32.080, 178.080], ["M9", 32.080, 190.080], ["M9", 32.080, 202.080], ["M9", 32.080, 214.080],
    ["M9", 38.080, 10.080], ["M9", 38.080, 22.080], ["M9", 38.080, 34.080], ["M9", 38.080, 46.080],
    ["M9", 38.080, 58.080], ["M9", 38.080, 70.080], ["M9", 38.080, 82.080], ["M9", 38.080, 94.080],
    ["M9", 38.080, 106.080], ["M9", 38.080, 118.080], ["M9", 38.080, 130.080], ["M9", 38.080, 142.080],
    ["M9", 38.080, 154.080], ["M9", 38.080, 166.080], ["M9", 38.080, 178.080], ["M9", 38.080, 190.080],
    ["M9", 38.080, 202.080], ["M9", 38.080, 214.080], ["M9", 44.080, 10.080], ["M9", 44.080, 22.080],
    ["M9", 44.080, 34.080], ["M9", 44.080, 46.080], ["M9", 44.080, 58.080], ["M9", 44.080, 70.080],
    ["M9", 44.080, 82.080], ["M9", 44.080, 94.080], ["M9", 44.080, 106.080], ["M9", 44.080, 118.080],
    ["M9", 44.080, 130.080], ["M9", 44.080, 142.080], ["M9", 44.080, 154.080], ["M9", 44.080, 166.080],
    ["M9", 44.080, 178.080], ["M9", 44.080, 190.080], ["M9", 44.080, 202.080], ["M9", 44.080, 214.080],
    ["M9", 50.080, 10.080], ["M9", 50.080, 22.080], ["M9", 50.080, 34.080], ["M9", 50.080, 46.080],
    ["M9", 50.080, 58.080], ["M9", 50.080, 70.080], ["M9", 50.080, 82.080], ["M9", 50.080, 94.080],
    ["M9", 50.080, 106.080], ["M9", 50.080, 118.080], ["M9", 50.080, 130.080], ["M9", 50.080, 142.080],
    ["M9", 50.080, 154.080], ["M9", 50.080, 166.080], ["M9", 50.080, 178.080], ["M9", 50.080, 190.080],
    ["M9", 50.080, 202.080], ["M9", 50.080, 214.080], ["M9", 56.080, 10.080], ["M9", 56.080, 22.080],
    ["M9", 56.080, 34.080], ["M9", 56.080, 46.080], ["M9", 56.080, 58.080], ["M9", 56.080, 70.080],
    ["M9", 56.080, 82.080], ["M9", 56.080, 94.080], ["M9", 56.080, 106.080], ["M9", 56.080, 118.080],
    ["M9", 56.080, 130.080], ["M9", 56.080, 142.080], ["M9", 56.080, 154.080], ["M9", 56.080, 166.080],
    ["M9", 56.080, 178.080], ["M9", 56.080, 190.080], ["M9", 56.080, 202.080], ["M9", 56.080, 214.080],
    ["M9", 62.080, 10.080], ["M9", 62.080, 22.080], ["M9", 62.080, 34.080], ["M9", 62.080, 46.080],
    ["M9", 62.080, 58.080], ["M9", 62.080, 70.080], ["M9", 62.080, 82.080], ["M9", 62.080, 94.080],
    ["M9", 62.080, 106.080], ["M9", 62.080, 118.080], ["M9", 62.080, 130.080], ["M9", 62.080, 142.080],
    ["M9", 62.080, 154.080], ["M9", 62.080, 166.080], ["M9", 62.080, 178.080], ["M9", 62.080, 190.080],
    ["M9", 62.080, 202.080], ["M9", 62.080, 214.080], ["M9", 68.080, 10.080], ["M9", 68.080, 22.080],
    ["M9", 68.080, 34.080], ["M9", 68.080, 46.080], ["M9", 68.080, 58.080], ["M9", 68.080, 70.080],
    ["M9", 68.080, 82.080], ["M9", 68.080, 94.080], ["M9", 68.080, 106.080], ["M9", 68.080, 118.080],
    ["M9", 68.080, 130.080], ["M9", 68.080, 142.080], ["M9", 68.080, 154.080], ["M9", 68.080, 166.080],
    ["M9", 68.080, 178.080], ["M9", 68.080, 190.080], ["M9", 68.080, 202.080], ["M9", 68.080, 214.080],
    ["M9", 74.080, 10.080], ["M9", 74.080, 22.080], ["M9", 74.080, 34.080], ["M9", 74.080, 46.080],
    ["M9", 74.080, 58.080], ["M9", 74.080, 70.080], ["M9", 74.080, 82.080], ["M9", 74.080, 94.080],
    ["M9", 74.080, 106.080], ["M9", 74.080, 118.080], ["M9", 74.080, 130.080], ["M9", 74.080, 142.080],
    ["M9", 74.080, 154.080], ["M9", 74.080, 166.080], ["M9", 74.080, 178.080], ["M9", 74.080, 190.080],
    ["M9", 74.080, 202.080], ["M9", 74.080, 214.080], ["M9", 80.080, 10.080], ["M9", 80.080, 22.080],
    ["M9", 80.080, 34.080], ["M9", 80.080, 46.080], ["M9", 80.080, 58.080], ["M9", 80.080, 70.080],
    ["M9", 80.080, 82.080], ["M9", 80.080, 94.080], ["M9", 80.080, 106.080], ["M9", 80.080, 118.080],
    ["M9", 80.080, 130.080], ["M9", 80.080, 142.080], ["M9", 80.080, 154.080], ["M9", 80.080, 166.080],
    ["M9", 80.080, 178.080], ["M9", 80.080, 190.080], ["M9", 80.080, 202.080], ["M9", 80.080, 214.080],
    ["M9", 86.080, 10.080], ["M9", 86.080, 22.080], ["M9", 86.080, 34.080], ["M9", 86.080, 46.080],
    ["M9", 86.080, 58.080], ["M9", 86.080, 70.080], ["M9", 86.080, 82.080], ["M9", 86.080, 94.080],
    ["M9", 86.080, 106.080], ["M9", 86.080, 118.080], ["M9", 86.080, 130.080], ["M9", 86.080, 142.080],
    ["M9", 86.080, 154.080], ["M9", 86.080, 166.080], ["M9", 86.080, 178.080], ["M9", 86.080, 190.080],
    ["M9", 86.080, 202.080], ["M9", 86.080, 214.080], ["M9", 92.080, 10.080], ["M9", 92.080, 22.080],
    ["M9", 92.080, 34.080], ["M9", 92.080, 46.080], ["M9", 92.080, 58.080], ["M9", 92.080, 70.080],
    ["M9", 92.080, 82.080], ["M9", 92.080, 94.080], ["M9", 92.080, 106.080], ["M9", 92.080, 118.080],
    ["M9", 92.080, 130.080], ["M9", 92.080, 142.080], ["M9", 92.080, 154.080], ["M9", 92.080, 166.080],
    ["M9", 92.080, 178.080], ["M9", 92.080, 190.080], ["M9", 92.080, 202.080], ["M9", 92.080, 214.080],
    ["M9", 98.080, 10.080], ["M9", 98.080, 22.080], ["M9", 98.080, 34.080], ["M9", 98.080, 46.080],
    ["M9", 98.080, 58.080], ["M9", 98.080, 70.080], ["M9", 98.080, 82.080], ["M9", 98.080, 94.080],
    ["M9", 98.080, 106.080], ["M9", 98.080, 118.080], ["M9", 98.080, 130.080], ["M9", 98.080, 142.080],
    ["M9", 98.080, 154.080], ["M9", 98.080, 166.080], ["M9", 98.080, 178.080], ["M9", 98.080, 190.080],
    ["M9", 98.080, 202.080], ["M9", 98.080, 214.080], ["M9", 104.080, 10.080], ["M9", 104.080, 22.080],
    ["M9", 104.080, 34.080], ["M9", 104.080, 46.080], ["M9", 104.080, 58.080], ["M9", 104.080, 70.080],
    ["M9", 104.080, 82.080], ["M9", 104.080, 94.080], ["M9", 104.080, 106.080], ["M9", 104.080, 118.080],
    ["M9", 104.080, 130.080], ["M9", 104.080, 142.080], ["M9", 104.080, 154.080], ["M9", 104.080, 166.080],
    ["M9", 104.080, 178.080], ["M9", 104.080, 190.080], ["M9", 104.080, 202.080], ["M9", 104.080, 214.080],
    ["M9", 110.080, 118.080], ["M9", 110.080, 130.080], ["M9", 110.080, 142.080], ["M9", 110.080, 154.080],
    ["M9", 110.080, 166.080], ["M9", 110.080, 178.080], ["M9", 110.080, 190.080], ["M9", 110.080, 202.080],
    ["M9", 110.080, 214.080], ["M9", 116.080, 118.080], ["M9", 116.080, 130.080], ["M9", 116.080, 142.080],
    ["M9", 116.080, 154.080], ["M9", 116.080, 166.080], ["M9", 116.080, 178.080], ["M9", 116.080, 190.080],
    ["M9", 116.080, 202.080], ["M9", 116.080, 214.080], ["M9", 122.080, 118.080], ["M9", 122.080, 130.080],
    ["M9", 122.080, 142.080], ["M9", 122.080, 154.080], ["M9", 122.080, 166.080], ["M9", 122.080, 178.080],
    ["M9", 122.080, 190.080], ["M9", 122.080, 202.080], ["M9", 122.080, 214.080], ["M9", 128.080, 118.080],
    ["M9", 128.080, 130.080], ["M9", 128.080, 142.080], ["M9", 128.080, 154.080], ["M9", 128.080, 166.080],
    ["M9", 128.080, 178.080], ["M9", 128.080, 190.080], ["M9", 128.080, 202.080], ["M9", 128.080, 214.080],
    ["M9", 134.080, 118.080], ["M9", 134.080, 130.080], ["M9", 134.080, 142.080], ["M9", 134.080, 154.080],
    ["M9", 134.080, 166.080], ["M9", 134.080, 178.080], ["M9", 134.080, 190.080], ["M9", 134.080, 202.080],
    ["M9", 134.080, 214.080], ["M9", 140.080, 118.080], ["M9", 140.080, 130.080], ["M9", 140.080, 142.080],
    ["M9", 140.080, 154.080], ["M9", 140.080, 166.080], ["M9", 140.080, 178.080], ["M9", 140.080, 190.080],
    ["M9", 140.080, 202.080], ["M9", 140.080, 214.080], ["M9", 146.080, 118.080], ["M9", 146.080, 130.080],
    ["M9", 146.080, 142.080], ["M9", 146.080, 154.080], ["M9", 146.080, 166.080], ["M9", 146.080, 178.080],
    ["M9", 146.080, 190.080], ["M9", 146.080, 202.080], ["M9", 146.080, 214.080], ["M9", 152.080, 118.080],
    ["M9", 152.080, 130.080], ["M9", 152.080, 142.080], ["M9", 152.080, 154.080], ["M9", 152.080, 166.080],
    ["M9", 152.080, 178.080], ["M9", 152.080, 190.080], ["M9", 152.080, 202.080], ["M9", 152.080, 214.080],
    ["M9", 158.080, 118.080], ["M9", 158.080, 130.080], ["M9", 158.080, 142.080], ["M9", 158.080, 154.080],
    ["M9", 158.080, 166.080], ["M9", 158.080, 178.080], ["M9", 158.080, 190.080], ["M9", 158.080, 202.080],
    ["M9", 158.080, 214.080], ["M9", 164.080, 118.080], ["M9", 164.080, 130.080], ["M9", 164.080, 142.080],
    ["M9", 164.080, 154.080], ["M9", 164.080, 166.080], ["M9", 164.080, 178.080], ["M9", 164.080, 190.080],
    ["M9", 164.080, 202.080], ["M9", 164.080, 214.080], ["M9", 170.080, 118.080], ["M9", 170.080, 130.080],
    ["M9", 170.080, 142.080], ["M9", 170.080, 154.080], ["M9", 170.080, 166.080], ["M9", 170.080, 178.080],
    ["M9", 170.080, 190.080], ["M9", 170.080, 202.080], ["M9", 170.080, 214.080], ["M9", 176.080, 118.080],
    ["M9", 176.080, 130.080], ["M9", 176.080, 142.080], ["M9", 176.080, 154.080], ["M9", 176.080, 166.080],
    ["M9", 176.080, 178.080], ["M9", 176.080, 190.080], ["M9", 176.080, 202.080], ["M9", 176.080, 214.080],
    ["M9", 182.080, 118.080], ["M9", 182.080, 130.080], ["M9", 182.080, 142.080], ["M9", 182.080, 154.080],
    ["M9", 182.080, 166.080], ["M9", 182.080, 178.080], ["M9", 182.080, 190.080], ["M9", 182.080, 202.080],
    ["M9", 182.080, 214.080], ["M9", 188.080, 118.080], ["M9", 188.080, 130.080], ["M9", 188.080, 142.080],
    ["M9", 188.080, 154.080], ["M9", 188.080, 166.080], ["M9", 188.080, 178.080], ["M9", 188.080, 190.080],
    ["M9", 188.080, 202.080], ["M9", 188.080, 214.080], ["M9", 194.080, 118.080], ["M9", 194.080, 130.080],
    ["M9", 194.080, 142.080], ["M9", 194.080, 154.080], ["M9", 194.080, 166.080], ["M9", 194.080, 178.080],
    ["M9", 194.080, 190.080], ["M9", 194.080, 202.080], ["M9", 194.080, 214.080], ["M9", 200.080, 118.080],
    ["M9", 200.080, 130.080], ["M9", 200.080, 142.080], ["M9", 200.080, 154.080], ["M9", 200.080, 166.080],
    ["M9", 200.080, 178.080], ["M9", 200.080, 190.080], ["M9", 200.080, 202.080], ["M9", 200.080, 214.080],
    ["M9", 206.080, 118.080], ["M9", 206.080, 130.080], ["M9", 206.080, 142.080], ["M9", 206.080, 154.080],
    ["M9", 206.080, 166.080], ["M9", 206.080, 178.080], ["M9", 206.080, 190.080], ["M9", 206.080, 202.080],
    ["M9", 206.080, 214.080], ["M9", 212.080, 118.080], ["M9", 212.080, 130.080], ["M9", 212.080, 142.080],
    ["M9", 212.080, 154.080], ["M9", 212.080, 166.080], ["M9", 212.080, 178.080], ["M9", 212.080, 190.080],
    ["M9", 212.080, 202.080], ["M9", 212.080, 214.080]]

# clock-domain crossings, by the architecture's table
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "tx_rst_n", "rx0_rst_n", "rx1_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, released through a two-flop reset synchronizer in every domain they enter"

[[crossing]]
scheme = "reset"
from = ["u_link.link_wr_rst_n*", "u_link.link_rd_rst_n*"]
modes = ["func"]
reason = "link resets from link control, released into tx and rx through their own reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["link*.u_entry_fifo.wgray*", "link*.u_entry_fifo.rgray*", "link*.u_release_fifo.wgray*", "link*.u_release_fifo.rgray*"]
reason = "Gray-coded pointers of the entry and release FIFOs between core_clk and tx_clk"

[[crossing]]
scheme = "qualified"
from = ["link*.u_entry_fifo.mem*", "link*.u_release_fifo.mem*"]
reason = "FIFO words, read only where the synchronized write pointer shows them written"

[[crossing]]
scheme = "synchroniser"
from = ["link*.u_unpacker.fill_toggle*", "link*.u_unpacker.credit_gray*", "link*.u_unpacker.init_ack_seen*"]
reason = "fill-done toggles, the Gray-coded write credit count and INIT_ACK seen, from each rx clock into core_clk and tx_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_tx_pin_reset.delay_n*", "u_tx_wr_reset.delay_n*", "u_tx_rd_reset.delay_n*", "link*.u_rx_pin_reset.delay_n*", "link*.u_rx_link_reset.delay_n*"]
reason = "reset states of tx and rx, seen by link control through two-flop synchronizers as acknowledges and link down"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.snap_ack*", "u_ring.evt_ack*", "u_link.snap_req*", "u_link.evt_req*", "u_link.module_up*"]
reason = "four-phase request and acknowledge levels and the module-up status between ring_clk and core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring.shadow*", "u_link.evt_wcb_discard*", "u_link.evt_fill_drop*", "u_link.evt_link_down*"]
reason = "configuration snapshot and status counts, held stable while their request or acknowledge is asserted and taken behind its synchronizer"

[[crossing]]
scheme = "static"
from = ["u_link.init_run_length*"]
reason = "INIT run length, loaded from the snapshot only while the tx side is held in link reset and constant while the link runs"
