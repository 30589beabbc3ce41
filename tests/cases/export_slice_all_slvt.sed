# ==============================================================================
# export_slice_all_slvt.sed: regular-Vt slice cells placed as SLVT
# ==============================================================================

/^COMPONENTS/,/^END COMPONENTS/s/_ASAP7_75t_R /_ASAP7_75t_SL /
