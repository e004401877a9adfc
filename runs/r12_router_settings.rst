====================================================
R12: trunk nets routed first, and no taper asked for
====================================================

The 21 trunk nets that R11 left off the rule have no wire off met3 and met4
but a few pieces at the default width, 0.6 to 8 um long. In the routed DEF
these pieces carry the keyword TAPER. The router's log counts 1,453 um of
taper on the rule's nets, and 31.4 um on 11 nets where it could not keep the
rule away from pins (excerpts in tools/logs/router_taper.txt).

Most taper stays within the check's 1.5 um of a pin. The router runs it on
from the access point to the first bend or through the pin's neighbourhood,
up to 5 um, and where the rule's spacing cannot be kept it writes the wire
there as taper too.

Two settings of the installed router were tried on the global route of R11,
each a detailed route of its own:

* the trunk nets routed first and yielding last;
* automatic tapering turned off for every trunk net. The router has a
  command for it, but its help says that routing does not keep to it, and
  the log confirms that the request was not kept.

Both routes gave the same 21 nets with the same lengths as R11, so neither
setting was kept. The router's taper near pins cannot be turned off per net
or for all clock nets; what remains is to give the tree fewer nets near
crowded pins, which R13 to R16 take up.
