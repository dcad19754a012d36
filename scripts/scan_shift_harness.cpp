#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>
#include <vector>

#include "Vdut.h"
#include "verilated.h"

static std::string plusarg(VerilatedContext* context, const char* name) {
    const std::string prefix = std::string("+") + name + "=";
    const std::string match = context->commandArgsPlusMatch((std::string(name) + "=").c_str());
    if (match.compare(0, prefix.size(), prefix) != 0) {
        std::fprintf(stderr, "missing +%s=\n", name);
        std::exit(2);
    }
    return match.substr(prefix.size());
}

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    const std::string stimulus_file = plusarg(context.get(), "stimulus");
    const std::string response_file = plusarg(context.get(), "response");
    const long half_period = std::atol(plusarg(context.get(), "half_period_ps").c_str());

    std::vector<unsigned char> stimulus;
    FILE* input = std::fopen(stimulus_file.c_str(), "rb");
    if (!input) {
        std::fprintf(stderr, "cannot read %s\n", stimulus_file.c_str());
        return 2;
    }
    for (int byte; (byte = std::fgetc(input)) != EOF;) stimulus.push_back(static_cast<unsigned char>(byte));
    std::fclose(input);

    const std::unique_ptr<Vdut> dut{new Vdut{context.get()}};

    // shift mode
    dut->test_mode = 1;
    dut->scan_en = 1;
    dut->rst_n = 1;
    dut->hresetn = 1;
    dut->clk = 0;
    dut->hclk = 0;
    dut->eval();

    // scan_in changes while both clocks are low, scan_out is read after the rising edge
    std::vector<unsigned char> response(stimulus.size());
    for (size_t cycle = 0; cycle < stimulus.size(); ++cycle) {
        dut->scan_in = stimulus[cycle];
        dut->eval();
        context->timeInc(half_period);
        dut->clk = 1;
        dut->hclk = 1;
        dut->eval();
        response[cycle] = dut->scan_out;
        context->timeInc(half_period);
        dut->clk = 0;
        dut->hclk = 0;
        dut->eval();
    }
    dut->final();

    FILE* output = std::fopen(response_file.c_str(), "wb");
    if (!output || std::fwrite(response.data(), 1, response.size(), output) != response.size()) {
        std::fprintf(stderr, "cannot write %s\n", response_file.c_str());
        return 2;
    }
    std::fclose(output);
    std::printf("%zu cycles shifted\n", stimulus.size());
    return 0;
}
