#include <deque>
#include <memory>
#include <string>
#include <vector>

#include "Vpattern_array.h"
#include "verilated.h"

#include "checker.h"
#include "event_generator.h"
#include "spec_reference.h"
#include "tmb_model.h"

namespace {

constexpr int columns = 43;
constexpr int budget_cycles = 5;   // slice 0 by T+5 in the cycle budget

struct Crossing {
    spec::Bits image{};
    uint32_t weights = 0;
    bool valid = true;
    std::string label;
};

struct Pending {
    uint64_t cycle;
    Crossing crossing;
    tmb::KeyScores model;
};

tmb::Image to_model(const spec::Bits& bits)
{
    tmb::Image image{};
    for (int layer = 0; layer < 8; ++layer)
        for (int h = 0; h < 128; ++h)
            if (bits[layer][h])
                image.set(layer, h);
    return image;
}

spec::Bits from_model(const tmb::Image& image)
{
    spec::Bits bits{};
    for (int layer = 0; layer < 8; ++layer)
        for (int h = 0; h < 128; ++h)
            bits[layer][h] = image.layer[layer][h];
    return bits;
}

void set(spec::Bits& bits, int layer, int h)
{
    if (h >= 0 && h < 128)
        bits[layer][h] = true;
}

// Hits at the template's centres, so template t scores every layer in range.
// A straighter template can reach the same hits, so only the rank is certain.
spec::Bits track(int key, int template_index, int layer_mask = 0xFF)
{
    spec::Bits bits{};
    for (int layer = 0; layer < 8; ++layer)
        if ((layer_mask >> layer) & 1)
            set(bits, layer, key + tmb::template_centres[template_index][layer]);
    return bits;
}

spec::Bits merge(const spec::Bits& a, const spec::Bits& b)
{
    spec::Bits bits{};
    for (int layer = 0; layer < 8; ++layer)
        for (int h = 0; h < 128; ++h)
            bits[layer][h] = a[layer][h] || b[layer][h];
    return bits;
}

spec::Bits random_image(Random& random, double density)
{
    spec::Bits bits{};
    for (auto& layer : bits)
        for (auto& bit : layer)
            bit = random.chance(density);
    return bits;
}

uint32_t weight_sum(uint32_t weights, int layer_mask)
{
    uint32_t sum = 0;
    for (int layer = 0; layer < 8; ++layer)
        if ((layer_mask >> layer) & 1)
            sum += (weights >> (4 * layer)) & 15;
    return sum;
}

// HAND-DERIVED EXPECTATIONS
// Key figures worked out from the specification for the directed images. They
// are checked against the model, and the RTL is then checked against the model.
struct KeyExpectation {
    size_t crossing;
    int key;
    int rank;
    int template_index;
};

class Bench {
public:
    Bench(Checker& checker, uint64_t seed) : checker_(checker), random_(seed), top_(new Vpattern_array) {}

    void run(const std::vector<Crossing>& crossings, int idle_after = 12)
    {
        // The unit has no reset, so its valid pipeline starts from random
        // values and is given a few idle cycles to flush before any check.
        for (int warm = 0; warm < 12; ++warm) {
            drive(nullptr);
            top_->clk = 0;
            top_->eval();
            top_->clk = 1;
            top_->eval();
            ++cycle_;
        }

        size_t index = 0;
        int idle = 0;
        while (index < crossings.size() || idle < idle_after) {
            for (int phase = 0; phase < 3; ++phase) {
                bool valid = phase == 0 && index < crossings.size() && crossings[index].valid;
                drive(valid ? &crossings[index] : nullptr);
                top_->clk = 0;
                top_->eval();
                sample();
                top_->clk = 1;
                top_->eval();
                ++cycle_;
            }
            if (index < crossings.size())
                ++index;
            else
                ++idle;
        }
        if (!pending_.empty())
            checker_.check(false, "%zu crossings never produced their three slices", pending_.size());
    }

    int latency() const { return latency_; }

private:
    // Image and weights carry random values outside the image_valid cycle,
    // because the unit must sample both only with image_valid.
    void drive(const Crossing* crossing)
    {
        top_->image_valid = crossing != nullptr;
        top_->image_load = crossing != nullptr ? 0xFFFFF : 0;
        uint32_t* image = top_->image.data();
        if (crossing) {
            for (int w = 0; w < 32; ++w)
                image[w] = 0;
            for (int layer = 0; layer < 8; ++layer)
                for (int h = 0; h < 128; ++h)
                    if (crossing->image[layer][h])
                        image[(128 * layer + h) / 32] |= 1u << (h % 32);
            top_->weights = crossing->weights;
            Pending entry{cycle_, *crossing, tmb::score_keys(to_model(crossing->image), crossing->weights)};
            compare_model(entry);
            pending_.push_back(entry);
        } else {
            for (int w = 0; w < 32; ++w)
                image[w] = random_.word();
            top_->weights = random_.word();
        }
    }

    void compare_model(const Pending& entry)
    {
        auto reference = spec::score(entry.crossing.image, entry.crossing.weights);
        for (int key = 0; key < 128; ++key) {
            const tmb::KeyScore& model = entry.model[key];
            checker_.check(model.rank == reference[key].rank && model.template_index == reference[key].template_index,
                           "model against specification, %s key %d: model rank %d template %d, specification rank %d "
                           "template %d",
                           entry.crossing.label.c_str(), key, model.rank, model.template_index, reference[key].rank,
                           reference[key].template_index);
        }
    }

    void sample()
    {
        bool valid = top_->key_valid;
        if (latency_ < 0 && !pending_.empty()) {
            uint64_t waited = cycle_ - pending_.front().cycle;
            if (valid) {
                latency_ = static_cast<int>(waited);
                checker_.check(latency_ >= 1 && latency_ <= budget_cycles,
                               "slice 0 at T+%d, the cycle budget allows T+%d at most", latency_, budget_cycles);
            } else if (waited > budget_cycles + 3) {
                checker_.abort_run("no key_valid within eight cycles of the first image_valid");
            } else {
                return;
            }
        }

        int slice = -1;
        if (!pending_.empty() && latency_ >= 0) {
            int64_t offset = static_cast<int64_t>(cycle_ - pending_.front().cycle) - latency_;
            if (offset >= 0 && offset <= 2)
                slice = static_cast<int>(offset);
        }

        checker_.check(valid == (slice >= 0), "cycle %llu: key_valid %d, expected %d",
                       static_cast<unsigned long long>(cycle_), valid, slice >= 0);
        if (slice < 0 || !valid) {
            if (slice == 2)
                pending_.pop_front();
            return;
        }

        const Pending& entry = pending_.front();
        checker_.check(top_->key_slice == static_cast<unsigned>(slice), "%s: key_slice %u, expected %d",
                       entry.crossing.label.c_str(), top_->key_slice, slice);
        const uint32_t* ranks = top_->key_rank.data();
        const uint32_t* templates = top_->key_template.data();
        int errors = 0;
        for (int column = 0; column < columns; ++column) {
            int key = columns * slice + column;
            uint32_t rank = get_field(ranks, 11 * column, 11);
            uint32_t template_index = get_field(templates, 5 * column, 5);
            if (key > 127) {
                checker_.check(rank == 0, "%s: key 128 (slice 2 column 42) rank %u, expected 0",
                               entry.crossing.label.c_str(), rank);
                continue;
            }
            const tmb::KeyScore& expected = entry.model[key];
            bool ok = rank == expected.rank && template_index == expected.template_index;
            if (!ok && ++errors > 4)
                continue;
            checker_.check(ok, "%s key %d: rank %u template %u, expected rank %u template %u",
                           entry.crossing.label.c_str(), key, rank, template_index, expected.rank,
                           expected.template_index);
        }
        if (slice == 2)
            pending_.pop_front();
    }

    Checker& checker_;
    Random random_;
    std::unique_ptr<Vpattern_array> top_;
    std::deque<Pending> pending_;
    uint64_t cycle_ = 0;
    int latency_ = -1;
};

void check_expectations(Checker& checker, const std::vector<Crossing>& crossings,
                        const std::vector<KeyExpectation>& expectations)
{
    for (const KeyExpectation& e : expectations) {
        const Crossing& crossing = crossings[e.crossing];
        tmb::KeyScores scores = tmb::score_keys(to_model(crossing.image), crossing.weights);
        bool template_ok = e.template_index < 0 || scores[e.key].template_index == e.template_index;
        checker.check(scores[e.key].rank == e.rank && template_ok,
                      "hand-derived %s key %d: model rank %d template %d, expected rank %d template %d",
                      crossing.label.c_str(), e.key, scores[e.key].rank, scores[e.key].template_index, e.rank,
                      e.template_index);
    }
}

// DIRECTED IMAGES
void directed(std::vector<Crossing>& list, std::vector<KeyExpectation>& expectations, Random& random)
{
    const int keys[] = {0, 1, 41, 42, 43, 44, 84, 85, 86, 87, 126, 127};
    const uint32_t weight_sets[] = {0x11111111, 0x00000000, 0xFFFFFFFF, 0x76543210, 0x9A3F0C5E};
    auto add = [&](const spec::Bits& image, uint32_t weights, const std::string& label) {
        list.push_back({image, weights, true, label});
        return list.size() - 1;
    };

    // empty and full images
    for (uint32_t weights : weight_sets) {
        size_t empty = add(spec::Bits{}, weights, "empty image");
        for (int key : {0, 42, 43, 85, 86, 127})
            expectations.push_back({empty, key, 0, 0});
        spec::Bits full{};
        for (auto& layer : full)
            layer.fill(true);
        size_t all = add(full, weights, "full image");
        for (int key : {0, 42, 43, 85, 86, 127})
            expectations.push_back({all, key, static_cast<int>(128 * 8 + weight_sum(weights, 0xFF)), 0});
    }

    // straight tracks
    for (int key : keys)
        for (uint32_t weights : weight_sets) {
            size_t index = add(track(key, 0), weights, "straight track at " + std::to_string(key));
            expectations.push_back({index, key, static_cast<int>(128 * 8 + weight_sum(weights, 0xFF)), 0});
        }

    // bent tracks, every template
    for (int key : keys)
        for (int t = 0; t < tmb::template_count; ++t) {
            uint32_t weights = weight_sets[(key + t) % 5];
            spec::Bits image = track(key, t);
            int in_range = 0;
            for (int layer = 0; layer < 8; ++layer) {
                int h = key + tmb::template_centres[t][layer];
                if (h >= 0 && h < 128)
                    in_range |= 1 << layer;
            }
            size_t index = add(image, weights, "template " + std::to_string(t) + " track at " + std::to_string(key));
            if (in_range == 0xFF)
                expectations.push_back({index, key, static_cast<int>(128 * 8 + weight_sum(weights, 0xFF)), -1});
        }

    // Two hits in layer 0 at k-2 and k+2 with the key hit: templates 1 to 4
    // all see two layers and template 0 sees one, so template 1 wins the tie.
    for (int key : {2, 43, 64, 85, 125}) {
        spec::Bits image{};
        set(image, 2, key);
        set(image, 0, key - 2);
        set(image, 0, key + 2);
        uint32_t weights = 0x00000737;
        size_t index = add(image, weights, "template tie at " + std::to_string(key));
        expectations.push_back({index, key, static_cast<int>(128 * 2 + 7 + 7), 1});
    }

    // Key hit and layer 5 three half-strips left: several templates reach it
    // and the lowest number wins.
    for (int key : {20, 86, 100}) {
        spec::Bits image{};
        set(image, 2, key);
        set(image, 5, key - 3);
        size_t index = add(image, 0x00500100, "layer 5 tie at " + std::to_string(key));
        int best = -1;
        for (int t = 0; t < tmb::template_count && best < 0; ++t) {
            int c = tmb::template_centres[t][5];
            if (c - 1 <= -3 && -3 <= c + 1)
                best = t;
        }
        expectations.push_back({index, key, 128 * 2 + 1 + 5, best});
    }

    // GEM-only and weights equal to zero: count decides alone
    for (int key : {0, 43, 127}) {
        spec::Bits image = track(key, 0, 0xC4);
        size_t index = add(image, 0, "gem and key layer at " + std::to_string(key));
        expectations.push_back({index, key, 128 * 3, 0});
    }

    // two tracks close together and random noise on top
    for (int key : {40, 43, 84, 88}) {
        spec::Bits image = merge(track(key, 3), track(key + 3, 4));
        add(image, random.word(), "two tracks at " + std::to_string(key));
        add(merge(image, random_image(random, 0.03)), random.word(), "two tracks and noise at " + std::to_string(key));
    }
}

}  // namespace

int main(int argc, char** argv)
{
    Verilated::commandArgs(argc, argv);
    Verilated::randReset(2);
    std::string name = plusarg(argc, argv, "case", "random");
    uint64_t seed = std::stoull(plusarg(argc, argv, "seed", "1"));
    int length = std::stoi(plusarg(argc, argv, "length", "1"));
    Checker checker("pattern_array." + name);
    Random random(seed);
    Bench bench(checker, seed * 7919 + 1);

    if (name == "random") {
        // Back to back, weights changed every crossing, an idle crossing now and then.
        const double densities[] = {0.0, 0.002, 0.01, 0.03, 0.08, 0.2, 0.5, 0.9};
        std::vector<Crossing> list;
        for (double density : densities)
            for (int n = 0; n < 40 * length; ++n) {
                Crossing crossing{random_image(random, density), random.word(), !random.chance(0.05),
                                  "density " + std::to_string(density) + " crossing " + std::to_string(n)};
                list.push_back(crossing);
            }
        bench.run(list);
    } else if (name == "directed") {
        std::vector<Crossing> list;
        std::vector<KeyExpectation> expectations;
        directed(list, expectations, random);
        check_expectations(checker, list, expectations);
        bench.run(list);
    } else if (name == "generated") {
        tmb::GeneratorConfig config;
        config.track_rate = 1.5;
        config.background_density = 2.0;
        config.gem_background = 0.5;
        config.late_fraction = 0.05;
        tmb::EventGenerator generator(seed, config);
        tmb::TriggerModel model;
        model.set_stretch(2);
        std::vector<Crossing> list;
        for (int n = 0; n < 200 * length; ++n) {
            tmb::GeneratedCrossing generated = generator.next();
            tmb::CrossingInput input = tmb::EventGenerator::crossing_input(generated);
            tmb::CrossingOutput output = model.step(input);
            list.push_back({from_model(output.image), random.word(), true, "generated crossing " + std::to_string(n)});
        }
        bench.run(list);
    } else {
        checker.abort_run(("unknown case " + name).c_str());
    }

    checker.note("slice 0 at T+%d, slices 1 and 2 follow one cycle apart", bench.latency());
    return checker.finish();
}
