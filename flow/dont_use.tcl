# Barred cells after placement
# Flops and clock gates stay RVT, as synthesis left them, and the latches stay out of repairs.

set_dont_use {
    DFFHQx4_ASAP7_75t_* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
    *DFF*_ASAP7_75t_L *DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_L SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_L ICG*_ASAP7_75t_SL
    DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*
}
