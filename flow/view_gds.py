import sys

import klayout.db as db

source, target, release = sys.argv[1:4]

# The GDS library name carries the release, since the top cell keeps the block's name
layout = db.Layout()
layout.read(source)
options = db.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_libname = release
layout.write(target, options)
print(f"view gds: {target}, library {release}")
