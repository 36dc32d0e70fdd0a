# GDS copy without timestamps

# Write the layout again without the dates that the stream carries, so that a rebuild of the same
# layout gives the same file and sign-off can tell that it is the one it judged.
layout = pya.Layout()
layout.read(source)
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(target, options)
print(f"copied {source} to {target} without timestamps")
