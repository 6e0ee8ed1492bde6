# The flow's library lists for the project's own STA scripts, sourced from the project's root.
# A make that called the script must not pass its variables on.
make_value() {
    env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS make --no-print-directory -s -f Makefile -f - DESIGN="$1" "library-value-$2" <<'EOF'
library-value-%:
	@echo $($*)
EOF
}
SS_LIBS=$(make_value lsa SS_LIBS)
FF_LIBS=$(make_value lsa FF_LIBS)
MACRO_LIBS=$(printf '%s\n' $(make_value lsa MACRO_LIBS) $(make_value lsa_lane MACRO_LIBS) | sort -u | tr '\n' ' ')
export SS_LIBS FF_LIBS MACRO_LIBS
