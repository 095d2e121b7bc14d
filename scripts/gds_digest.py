# GDS digest without time stamps
import hashlib
import os
import pya
import tempfile

# Write a copy with the library and cell dates left out, then hash it
layout = pya.Layout()
layout.read(gds)
options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
with tempfile.TemporaryDirectory() as folder:
    copy = os.path.join(folder, "copy.gds")
    layout.write(copy, options)
    with open(copy, "rb") as stream:
        digest = hashlib.sha256(stream.read()).hexdigest()
print(f"{digest}  {gds}")
