# the kit's smallest cells crowd the pins, and flops keep their scan type and edge
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQN* DFFHQx4_* DFFLQ* SDFL* DHL* DLL*}
