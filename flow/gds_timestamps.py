# ============================================================================
# gds_timestamps.py
# GDS re-saved with fixed timestamps
# ============================================================================

# Run by KLayout: klayout -zz -rd in_file=A.gds -rd out_file=B.gds -r this.
# The library and structure headers carry the build's date unless the
# writer is told to leave it out, and then they read zero, so the GDS of
# one layout repeats byte for byte.

import pya

layout = pya.Layout()
layout.read(in_file)  # noqa: F821 - set by klayout -rd

options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(out_file, options)  # noqa: F821
