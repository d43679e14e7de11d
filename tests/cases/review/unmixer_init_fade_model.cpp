// The model side of unmixer_init_fade_tb.v: init, then the last fade strobe, as link_run applies them
#include <cstdio>
#include "bedrock/unmixer.h"
int main() {
    bedrock::UnmixerConfig config;
    config.enable = true;
    bedrock::Unmixer unmixer(config);
    const bedrock::Cx x[2] = {{0, 0}, {0, 0}}, ref[2] = {{0, 0}, {0, 0}};
    for (int n = 0; n < 20; ++n) unmixer.strobe(x, false, false, ref, false, false);
    for (int n = 0; n < 10; ++n) unmixer.strobe(x, false, false, ref, false, true);
    unmixer.init();
    unmixer.strobe(x, false, false, ref, false, true);
    std::printf("model, init then the last fade strobe: hold %d\n", unmixer.recovery_hold());
    unmixer.strobe(x, false, false, ref, false, false);
    std::printf("model, after the first strobe without fade: hold %d\n", unmixer.recovery_hold());
    return 0;
}
