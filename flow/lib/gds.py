# ----------------------------------------------------------------------------
# gds.py
# Stream out the routed block with the cells' layouts
# ----------------------------------------------------------------------------

import os
import subprocess
import sys

build = os.environ.get("BUILD_DIR", "build/rau")
design = os.environ.get("BLOCK", "rau")
flow_home = os.environ["FLOW_HOME"]
kit = os.path.join(flow_home, "platforms", "asap7")

lefs = []
layouts = []
with open(os.path.join(build, "final_views.txt")) as stream:
    for line in stream:
        kind, path = line.split()
        if not os.path.exists(path):
            sys.exit(f"gds: {path} not found")
        (lefs if kind == "lef" else layouts).append(path)

# The technology file names the LEFs by absolute path, because relative
# paths count from the DEF's folder and a wrong one only loses the vias
technology = os.path.join(build, "klayout.lyt")
subprocess.run([sys.executable, os.path.join(flow_home, "util", "generate_klayout_tech.py"),
                "--template", os.path.join(kit, "KLayout", "asap7.lyt"),
                "--output", technology,
                "--lef-files", *lefs,
                "--reference-dir", build], check=True)

# The SRAM abstracts have no layout of their own
environment = dict(os.environ, GDS_ALLOW_EMPTY="fake.*")
result = subprocess.run(["klayout", "-zz",
                         "-rd", f"design_name={design}",
                         "-rd", f"in_def={os.path.join(build, 'final.def')}",
                         "-rd", f"in_files={' '.join(layouts)}",
                         "-rd", "seal_file=",
                         "-rd", f"out_file={os.path.join(build, 'final.gds')}",
                         "-rd", f"tech_file={technology}",
                         "-rd", "layer_map=",
                         "-r", os.path.join(flow_home, "util", "def2stream.py")],
                        env=environment)
sys.exit(result.returncode)
