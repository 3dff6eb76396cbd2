# REVISION A1
# A1 is a change in metal alone on each released layout. Its RTL, reference model and bench
# are patches in eco/a1/ on a copy of the A0 sources, which stay as they are. The copy's
# design files name the patched files.
A1          ?= $(BUILD)/a1
A1_SRC      := $(A1)/src
A1_PATCHES  := $(sort $(wildcard eco/a1/*.patch))
A1_DESIGN   := $(A1_SRC)/design.json
A1_SOURCES  := $(shell find rtl model tb -type f -not -path "model/murphi/*") design.json designs/usb3_video_100.json

.PHONY: a1-src

a1-src: $(A1_DESIGN)

$(A1_DESIGN): $(A1_SOURCES) $(A1_PATCHES)
	rm -rf $(A1_SRC) && mkdir -p $(A1_SRC)/designs
	cp -r rtl model tb design.json $(A1_SRC)/ && cp designs/usb3_video_100.json $(A1_SRC)/designs/
	rm -rf $(A1_SRC)/model/murphi
	for patch in $(A1_PATCHES); do patch -s -d $(A1_SRC) -p1 < $$patch || exit 1; done
	sed -i -E 's#"(rtl|model|tb)/#"$(A1_SRC)/\1/#; s#"tb"#"$(A1_SRC)/tb"#' $(A1_DESIGN) $(A1_SRC)/designs/usb3_video_100.json
	@touch $@
