# bumps.py of the 1 GHz grade's top: the 850 MHz top's script as it stands
import runpy

runpy.run_path("flow/export_unit/bumps.py", run_name="__main__")
