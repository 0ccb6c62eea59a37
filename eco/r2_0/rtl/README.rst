RTL timing patches of release 2.0
=================================

This folder holds the RTL timing patches of release 2.0, applied in name
order after the other 2.0 patches. Each patch gives its reason from a placed
or routed timing report (endpoint, slack and class of the path). A patch that
keeps every register's cycle is proved equal to the 1.2 RTL, and one that adds
a pipeline stage changes the model in a patch of its own and adds no stall.
No stage is added between the lane input register and the coefficient
register or the first product that uses it.
