# Post-route steps of the image
#
# nextpnr-ecp5 takes one --post-route script, so this one runs the delay dump and the bridge's routed check in turn.
# Both also run on a routed JSON loaded with --run. A step that raises is written to POST_ROUTE_LOG and leaves its
# output file missing, which fails its check. Nothing is raised to nextpnr, because nextpnr would then stop without
# writing the routed design and the report.

import os
import traceback

here = os.path.dirname(os.path.abspath(__file__))
lines = []
for step in ("dump_delays.py", os.path.join("ooc", "bridge", "bridge_routed_check.py")):
    path = os.path.join(here, step)
    print(f"image_post_route: running {path}")
    try:
        with open(path) as handle:
            exec(compile(handle.read(), path, "exec"), dict(globals()))
        lines.append(f"ok    {step}")
    except Exception:
        lines.append(f"FAIL  {step}\n{traceback.format_exc()}")

print("\n".join(lines))
if "POST_ROUTE_LOG" in os.environ:
    with open(os.environ["POST_ROUTE_LOG"], "w") as handle:
        handle.write("\n".join(lines) + "\n")
